# M9 straps beside each strap that the grid generator drew, so that every bump's pad covers
# a group of straps of the deck's greatest width instead of one. The generator keeps one
# strap set for each net on a layer, so the others of a group are drawn here: each is a copy
# of the generated strap moved by one of m9_strap_offsets (plan.tcl), with copies of its
# M8 to M9 via arrays where they still stand on an M8 strap of the same net, and with a
# pin shape. A copy that would leave the die is not drawn; the bump feed points
# (scripts/bump_sources.py) leave out the same straps.

proc m9_boxes {net layer} {
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq $layer} {
          lappend vias [list $swire $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[[$box getTechLayer] getName] eq $layer} {
        lappend straps [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $straps $vias]
}

proc m8_covers {m8_boxes x1 y1 x2 y2} {
  foreach box $m8_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
      return 1
    }
  }
  return 0
}

proc draw_m9_groups {offsets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m9 [$tech findLayer M9]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    lassign [m9_boxes $net M9] straps vias
    set m8_boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend m8_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $straps] || ![llength $m8_boxes]} {
      error "no M9 or M8 straps of $name to copy"
    }
    set bpins [[$block findBTerm $name] getBPins]
    if {[llength $bpins] != 1} {
      error "$name has [llength $bpins] pins, one was expected"
    }
    set bpin [lindex $bpins 0]
    set drawn 0
    set via_count 0
    foreach strap $straps {
      lassign $strap swire x1 y1 x2 y2
      foreach offset $offsets {
        set dx [expr {round($offset * $dbu)}]
        if {$dx == 0} {
          continue
        }
        if {$x1 + $dx < [$die xMin] || $x2 + $dx > [$die xMax]} {
          continue
        }
        odb::dbSBox_create $swire $m9 [expr {$x1 + $dx}] $y1 [expr {$x2 + $dx}] $y2 STRIPE
        odb::dbBox_create $bpin $m9 [expr {$x1 + $dx}] $y1 [expr {$x2 + $dx}] $y2
        incr drawn
        foreach entry $vias {
          lassign $entry vswire via vx1 vy1 vx2 vy2
          if {$vx1 < $x1 || $vx2 > $x2} {
            continue
          }
          if {![m8_covers $m8_boxes [expr {$vx1 + $dx}] $vy1 [expr {$vx2 + $dx}] $vy2]} {
            continue
          }
          odb::dbSBox_create $vswire $via [expr {($vx1 + $vx2) / 2 + $dx}] [expr {($vy1 + $vy2) / 2}] STRIPE
          incr via_count
        }
      }
    }
    puts "M9 groups: $name, [llength $straps] generated straps, $drawn copies, $via_count via arrays"
  }
}

draw_m9_groups $m9_strap_offsets
