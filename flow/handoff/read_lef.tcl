# openroad -exit flow/handoff/read_lef.tcl, with LEF, DESIGN, WRAPPER, SIZE (width and height in um),
# SUPPLY_LAYER and REPORT set
source flow/common/platform.tcl
set design $::env(DESIGN)
set name [file tail $::env(LEF)]
set report $::env(REPORT)
lassign $::env(SIZE) width height
set supply_layer $::env(SUPPLY_LAYER)

proc fail {message} {
  puts "FAIL: $::name: $message"
  exit 1
}

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
if {[catch {read_lef $::env(LEF)} message]} {
  fail "cannot read it: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "no macro $design"
}
if {![$master isBlock]} {
  fail "$design is of class [$master getType], not a block"
}

# outline against the routed layout's die
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set master_width [expr {double([$master getWidth]) / $unit}]
set master_height [expr {double([$master getHeight]) / $unit}]
if {abs($master_width - $width) > 0.001 || abs($master_height - $height) > 0.001} {
  fail [format "outline %.3f x %.3f um, the layout's die is %.3f x %.3f um" $master_width $master_height $width $height]
}

# supply pins on their layer alone
set supply {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set shapes 0
  set elsewhere 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $supply_layer} {
        incr shapes
      } else {
        incr elsewhere
      }
    }
  }
  dict set supply [$mterm getName] [list $type $shapes $elsewhere]
}
foreach {net type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply $net]} {
    fail "no supply pin $net"
  }
  lassign [dict get $supply $net] found shapes elsewhere
  if {$found ne $type || $shapes == 0 || $elsewhere > 0} {
    fail "$net is a $found pin with $shapes shapes on $supply_layer and $elsewhere elsewhere"
  }
}

# one copy of the block in a small floorplan, every port of its netlist on a pin of the abstract
read_verilog $::env(WRAPPER)
if {[catch {link_design ${design}_wrapper} message]} {
  fail "${design}_wrapper does not link: $message"
}
set margin 10.0
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
place_inst -name u_block -origin [list $margin $margin] -orientation R0 -status FIRM
set block [ord::get_db_block]
set inst [$block findInst u_block]
set unconnected {}
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
    lappend unconnected [[$iterm getMTerm] getName]
  }
}
set ports [llength [$block getBTerms]]
set signal_pins [expr {[llength [$inst getITerms]] - [dict size $supply]}]
if {$signal_pins != $ports || [llength $unconnected]} {
  fail "the abstract has $signal_pins signal pins for the netlist's $ports port bits, [llength $unconnected] left open"
}
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  if {[[$inst findITerm $net] getNet] eq "NULL"} {
    fail "$net of the placed copy is not connected"
  }
}
set box [$inst getBBox]
write_def $report.def

# layers in use, and shapes beyond the outline
proc beyond {shape} {
  expr {max(-[$shape xMin], -[$shape yMin], [$shape xMax] - [$::master getWidth], [$shape yMax] - [$::master getHeight])}
}
set layers {}
set overhang 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL"} {
        dict incr layers [[$shape getTechLayer] getName]
      }
      set overhang [expr {max($overhang, [beyond $shape])}]
    }
  }
}
set obstructions {}
foreach shape [$master getObstructions] {
  if {[$shape getTechLayer] ne "NULL"} {
    dict incr obstructions [[$shape getTechLayer] getName]
  }
  set overhang [expr {max($overhang, [beyond $shape])}]
}
if {$overhang > 0} {
  puts [format "note: %s: shapes reach up to %.3f um beyond the outline" $name [expr {double($overhang) / $unit}]]
}

set summary [open $report.txt w]
puts $summary [format "%s: %s, %.3f x %.3f um, placed at %.3f %.3f to %.3f %.3f" $name $design $master_width $master_height \
  [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
puts $summary "signal pins: $signal_pins"
dict for {net value} $supply {
  puts $summary "supply pin $net: [lindex $value 0], [lindex $value 1] shapes on $supply_layer"
}
puts $summary "pin shapes by layer: $layers"
puts $summary "obstructions by layer: $obstructions"
puts $summary [format "largest reach beyond the outline: %.3f um" [expr {double($overhang) / $unit}]]
close $summary
puts [format "%s: %s, %.3f x %.3f um, %d signal pins, VDD and VSS on %s (%d and %d shapes), placed and connected" \
  $name $design $master_width $master_height $signal_pins $supply_layer \
  [lindex [dict get $supply VDD] 1] [lindex [dict get $supply VSS] 1]]
puts "PASS: $name reads back in the placer"
