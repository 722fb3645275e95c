# the stream inputs leave about 350 ps and the estimate outputs 550 ps inside the block, so their
# port registers are set down in the rows nearest their pins and held there during global placement.

# the registers that take a port's data, or drive it, through at most a few gates
proc port_registers {bterm} {
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne ($inward ? "INPUT" : "OUTPUT")} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          if {!$inward || [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
          continue
        }
        if {[regexp {^ICG} [$master getName]]} continue
        foreach other [$inst getITerms] {
          if {[$other getIoType] eq ($inward ? "OUTPUT" : "INPUT") && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# rows by edge, nearest first, and what already stands in them
set south_rows {}
set north_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$die yMax] / 2} {
    lappend south_rows [list [$box yMin] $row]
  } else {
    lappend north_rows [list [expr {-[$box yMax]}] $row]
  }
}
set south_rows [lmap entry [lsort -integer -index 0 $south_rows] { lindex $entry 1 }]
set north_rows [lmap entry [lsort -integer -index 0 $north_rows] { lindex $entry 1 }]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_at {y left right} {
  upvar #0 taken taken
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# a cell in the first row of a list with room near x, a few sites either side
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
proc set_down {inst x rows} {
  upvar #0 taken taken site_step site_step held held
  set width [[$inst getMaster] getWidth]
  foreach row $rows {
    set box [$row getBBox]
    foreach shift {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
      set left [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site_step + $shift * 4) * $site_step}]
      if {$left < [$box xMin] || $left + $width > [$box xMax] || ![free_at [$box yMin] $left [expr {$left + $width}]]} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      dict lappend taken [$box yMin] [list $left [expr {$left + $width}]]
      lappend held $inst
      return 1
    }
  }
  return 0
}

# each port register below or above its pin
set held {}
set missing {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ls_|est_)} [$bterm getName]]} continue
  set registers [port_registers $bterm]
  if {![llength $registers]} {
    lappend missing [$bterm getName]
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set rows [expr {[$pin yMin] < [$die yMax] / 2 ? $south_rows : $north_rows}]
  foreach inst $registers {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    if {![set_down $inst $pin_x [lrange $rows 0 17]]} {
      lappend missing [$inst getName]
    }
  }
}
puts "port registers held at their pins: [llength $held], not found or without room: [llength $missing] [lrange $missing 0 9]"

# tile pins that a register drives, through buffers and inverters
proc tile_sinks {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set found {}
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "che_tile"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# The regional copies of the coefficient word stand up to 450 um west of the sram read ports.
# Each bit is set down and held under the middle of its four tiles, at the mean of their pins,
# so that its own fanout is short, and the long wire before it is left to repair_design.
set port_count [llength $held]
set copies_missing {}
foreach inst [$block getInsts] {
  if {![regexp {^u_bcast\.g_region.*region_coef} [$inst getName]]} continue
  set sinks [tile_sinks $inst]
  if {![llength $sinks]} {
    lappend copies_missing [$inst getName]
    continue
  }
  set x 0
  set tile_bottom [$die yMax]
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set tile_bottom [expr {min($tile_bottom, [[[$iterm getInst] getBBox] yMin])}]
  }
  set x [expr {$x / [llength $sinks]}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $tile_bottom && [$box xMin] <= $x && [$box xMax] >= $x} {
      lappend rows [list [expr {$tile_bottom - [$box yMax]}] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
  if {![set_down $inst $x [lrange $rows 0 7]]} {
    lappend copies_missing [$inst getName]
  }
}
puts "regional coefficient copies held under their tiles: [expr {[llength $held] - $port_count}], without tiles or room: [llength $copies_missing]"
