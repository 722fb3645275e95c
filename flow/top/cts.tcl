source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 8

# slow corner alone: design rules, setup, and hold at this corner
source flow/top/libraries.tcl
read_db $build/4_2_clock.odb
source flow/common/rc.tcl
set_dont_use $dont_use_layout
set_routing_layers -signal $min_layer-$max_layer -clock M6-$max_layer

# port budgets follow the tree, so the constraints are read once it stands
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

# Design rules, with the scan ports freed: under case analysis their nets are constant,
# and the repair would leave the chains' long wires and the scan_en tree as they are.
set scan_ports [get_ports {scan_en scan_in[*]}]
unset_case_analysis $scan_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_ports

# setup in functional mode
estimate_parasitics -placement
repair_timing -setup -setup_margin 10

# scan_en is freed for hold repair, so that the shift paths between neighbouring flops get buffers too.
# It stays held for setup, because scan_en has no budget at the functional period.
unset_case_analysis [get_ports scan_en]
repair_hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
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

write_db $build/4_3_cts.odb
write_def $build/4_3_cts.def

# slack by mode at the slow corner
estimate_parasitics -placement
set report $build/reports/4_3_cts
file mkdir $build/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt
report_clock_skew > $report.skew.rpt
set summary [open $report.txt w]
puts $summary [format "func ss: setup worst %.1f total %.1f, hold worst %.1f total %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary
