source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 4

source flow/top/libraries.tcl
read_db $build/1_gates.odb
set_routing_layers -signal $min_layer-$max_layer -clock M6-$max_layer

# the nets without wires are routed on their global routes, the rest stay as they are
file mkdir $build/reports
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build/reports/2_route_drc.rpt -droute_end_iter 64 -verbose 1
  set report [open $build/reports/2_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "detailed route call $call: $violations violations"
  if {!$violations} break
}
set antennas [check_antennas -report_file $build/reports/2_route_antenna.rpt]
puts "antenna violations after detailed route: $antennas"
check_placement -verbose
global_connect

write_db $build/2_route.odb
write_def $build/2_route.def
