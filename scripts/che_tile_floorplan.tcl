# openroad -exit scripts/che_tile_floorplan.tcl, with DEF set to a placed or routed tile
source flow/common/platform.tcl
set def $::env(DEF)
set faults {}

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# the flow's settings against the plan
source flow/tile/plan.tcl
if {$utilization != 0.60} {
  lappend faults "plan: utilization $utilization, not 0.60"
}
if {$max_layer ne "M5"} {
  lappend faults "plan: top routing layer $max_layer, not M5"
}

# square die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
if {abs($die_width - $die_height) > 0.01 || abs($core_width - $core_height) > 0.01} {
  lappend faults "the tile is not square"
}

# core utilization by cells and taps, which repair may raise a few points above the floorplan's 60%
set area 0.0
set flops 0
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
set used [expr {100.0 * $area / ($core_width * $core_height)}]
puts [format "utilization %.1f%%" $used]
if {$used < 57.0 || $used > 66.0} {
  lappend faults [format "utilization %.1f%% lies outside 57%% to 66%%" $used]
}

# keep-out ring between core and die edge, left to the pins
if {$unplaced} {
  lappend faults "$unplaced cells are not placed"
}
if {$outside} {
  lappend faults "$outside cells stand outside the core"
}

# pins by edge and layer
set top_level [[$tech findLayer M5] getRoutingLevel]
set edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend faults "pin $name on [$layer getName], above M5"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set edge inside
      if {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      }
      dict set edges $name $edge
    }
  }
}
dict for {name edge} $edges {
  if {$name eq "clk"} {
    set wanted west
  } elseif {[string match est_data* $name]} {
    set wanted north
  } else {
    set wanted south
  }
  if {$edge ne $wanted} {
    lappend faults "pin $name on the $edge edge, not $wanted"
  }
}
if {![dict exists $edges clk]} {
  lappend faults "no clock pin"
} elseif {[dict get $edges clk] eq "west" && abs($middle - $die_height / 2) > 1.0} {
  lappend faults [format "clock pin at %.2f um, not at the middle of the west edge" $middle]
}

# supply straps on M5 at most
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend faults "supply wire of [$net getName] on [$layer getName]"
      }
    }
  }
}

# scan: every flop a scan flop on scan_en, and the clock gates' test enables too
# the enable may pass buffers and pairs of inverters, and a pin behind an odd number of inverters is not on it
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  if {!$inverted} {
    lappend enable_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
      }
    }
  }
}
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name]} {
    lappend faults "[$inst getName] is no scan flop ($name)"
    continue
  }
  if {[regexp {^ICG} $name]} {
    incr gates
  } elseif {[regexp {^SDF} $name]} {
    incr flops
  } else {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [$net getName] ni $enable_nets} {
    lappend faults "[$inst getName]: SE is not on scan_en"
  }
}
puts "scan flops $flops, clock gates $gates"
if {!$flops} {
  lappend faults "no scan flop"
}
if {$flops > 4000} {
  lappend faults "$flops scan flops exceed four chains of 1,000"
}

foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults]} {
  puts "FAIL: [llength $faults] faults against the floorplan and scan targets"
  exit 1
}
puts "PASS: floorplan and scan targets"
