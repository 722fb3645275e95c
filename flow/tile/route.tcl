source flow/common/platform.tcl
source flow/tile/plan.tcl
set_thread_count 4

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file $libs(ss) {
  read_liberty $file
}
read_db $build/4_2_cts.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $dont_use_layout
set_routing_layers -signal $min_layer-$max_layer

# global route, which stops on any overflow
file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# fill goes in ahead of detailed routing, so that the router sees the decaps' metal
filler_placement $fill_cells
check_placement -verbose
global_connect

# detailed route
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build/5_route.odb
write_def $build/5_route.def
