source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 8

# One mode and one corner a session, as sign-off judges them: MODE is func or shift, CORNER
# ss or ff. Each pass starts from the one before; slow-corner hold in func was repaired with setup.
set mode $::env(MODE)
set corner $::env(CORNER)
set passes {4_3_cts 4_4_hold_func_ff 4_5_hold_shift_ss 4_6_hold_shift_ff}
set pass [lsearch -glob $passes *_hold_${mode}_$corner]
if {$pass < 1} {
  error "no hold pass for mode $mode at corner $corner"
}
foreach file $libs($corner) {
  read_liberty $file
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_liberty $macro_lib($ram)
}
read_liberty $tile_views/che_tile_$corner.lib
read_db $build/[lindex $passes $pass-1].odb
source flow/common/rc.tcl
set_dont_use $dont_use_layout
set_routing_layers -signal $min_layer-$max_layer -clock M6-$max_layer

set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# In functional mode scan_en is freed, so that the shift paths between flops get hold buffers
# too. Shift mode adds the paths from and to the scan ports.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
# The routed tree comes out up to some tens of ps from these estimates. The margin takes most
# of that, and the routed stage mends the few ends left on extracted wires.
repair_hold -hold_margin 10
detailed_placement
check_placement -verbose

global_connect
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}

write_db $build/[lindex $passes $pass].odb
write_def $build/[lindex $passes $pass].def

# slack of this mode and corner
estimate_parasitics -placement
set report $build/reports/[lindex $passes $pass]
file mkdir $build/reports
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.rpt
set summary [open $report.txt w]
puts $summary [format "%s %s: setup worst %.1f total %.1f, hold worst %.1f total %.1f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary
