source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 8

source flow/top/libraries.tcl
read_db $build/4_6_hold_shift_ff.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $dont_use_layout

# signals on M2 to M7, with the clock trunks on M6 and M7; M8 and M9 hold the supply mesh
set_routing_layers -signal $min_layer-$max_layer -clock M6-$max_layer

# design rules again after the hold buffers, the scan ports freed as in the tree stage
set scan_ports [get_ports {scan_en scan_in[*]}]
unset_case_analysis $scan_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_ports
detailed_placement
global_connect

# global route, which stops on any overflow
file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_route_congestion.rpt
estimate_parasitics -global_routing

# setup missed on the global routes is repaired there, and the moved cells routed again
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 5
  detailed_placement
  global_route -congestion_report_file $build/reports/5_route_congestion.rpt
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
if {[sta::worst_slack -max] < -50} {
  error "setup is missed by [format %.1f [expr {-[sta::worst_slack -max]}]] ps on the global routes: no detailed routing"
}
set antennas [check_antennas -report_file $build/reports/5_route_antenna_global.rpt]
puts "antenna violations after global route: $antennas"

# fill goes in ahead of detailed routing, so that the router sees the decaps' metal
filler_placement $fill_cells
check_placement -verbose
global_connect

# A call that leaves violations is followed by another, which goes on from its wires.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  set report [open $build/reports/5_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "detailed route call $call: $violations violations"
  if {!$violations} break
}
set antennas [check_antennas -report_file $build/reports/5_route_antenna.rpt]
puts "antenna violations after detailed route: $antennas"

write_db $build/5_route.odb
write_def $build/5_route.def
