source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 8

# one mode and one corner a session: MODE is func or shift, CORNER ss or ff
set mode $::env(MODE)
set corner $::env(CORNER)
foreach file $libs($corner) {
  read_liberty $file
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_liberty $macro_lib($ram)
}
read_liberty $tile_views/che_tile_$corner.lib
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_${mode}.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
read_spef $build/6_final.spef

# the register that each clock's port budgets count from here, for flat timing to count from too
set references [open $build/reports/6_final_${mode}_$corner.reference w]
foreach clock {clk hclk} {
  puts $references "$clock [get_full_name [lindex [at_mean_arrival $clock] 3]]"
}
close $references

set report $build/reports/6_final_${mode}_$corner
file mkdir $build/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt
report_clock_skew > $report.skew.rpt
report_clock_latency > $report.latency.rpt
set summary [open $report.txt w]
puts $summary [format "%s %s: setup worst %.1f total %.1f, hold worst %.1f total %.1f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# clock arrival, midway between early and late, at the registers of each clock
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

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
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^ICG} [$master getName]]} continue
        if {[regexp {^SDF} [$master getName]]} {
          lappend found [string map {\\ {}} [[$iterm getInst] getName]]
          continue
        }
        foreach other [[$iterm getInst] getITerms] {
          if {[$other getIoType] eq ($inward ? "OUTPUT" : "INPUT") && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set block [ord::get_db_block]
set on_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^scan_} [$bterm getName]]} continue
  foreach name [port_registers $bterm] {
    dict set on_ports $name 1
  }
}
foreach clock [all_clocks] {
  set times {}
  set port_times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {![regexp {^SDF} [get_property [$pin instance] ref_name]]} continue
    set time [arrival $pin]
    lappend times $time
    if {[dict exists $on_ports $name]} {
      lappend port_times [list $time $name]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set port_times [lmap entry $port_times { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]
  set worst [lindex [lsort -real -decreasing -index 0 $port_times] 0]
  puts $summary [format "%s: %d registers, latency %.1f to %.1f, mean %.1f; %d port registers, at most %.1f from the mean (%s)" \
    [get_name $clock] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
    [llength $port_times] {*}$worst]
}
set macro_arrivals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]]] {
    if {[get_property $pin is_clock]} {
      dict lappend macro_arrivals [[$inst getMaster] getName] [arrival $pin]
    }
  }
}
dict for {master times} $macro_arrivals {
  puts $summary [format "%s clock pins: %d, arrival %.1f to %.1f" $master [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $summary
