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

# each register below or above its pin, in the first row with room within a few sites
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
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
    set width [[$inst getMaster] getWidth]
    set done 0
    foreach row [lrange $rows 0 17] {
      set box [$row getBBox]
      foreach shift {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
        set x [expr {[$box xMin] + (($pin_x - $width / 2 - [$box xMin]) / $site_step + $shift * 4) * $site_step}]
        if {$x < [$box xMin] || $x + $width > [$box xMax] || ![free_at [$box yMin] $x [expr {$x + $width}]]} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        dict lappend taken [$box yMin] [list $x [expr {$x + $width}]]
        lappend held $inst
        set done 1
        break
      }
      if {$done} break
    }
    if {!$done} {
      lappend missing [$inst getName]
    }
  }
}
puts "port registers held at their pins: [llength $held], not found or without room: [llength $missing] [lrange $missing 0 9]"
