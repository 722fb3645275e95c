source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 4

source flow/top/libraries.tcl
read_db $build/4_pdn.odb
read_sdc constraints/${design}_func.sdc
source flow/common/rc.tcl
set_dont_use $dont_use_layout
set_routing_layers -signal $min_layer-$max_layer

# a buffer at every port, port registers at their pins, then global placement around the macros
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set die [$block getDieArea]
source flow/top/port_registers.tcl
global_placement -timing_driven -density $place_density -random_seed 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# design rules and setup on the placed wires
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# new buffers join the supply nets
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are not connected, such as [lindex $unconnected 0]"
}

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v

# placed timing, the stream inputs apart, and unconstrained ends
file mkdir $build/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/5_place_func_ss.rpt
report_wns > $build/reports/5_place_func_ss_wns.rpt
report_tns > $build/reports/5_place_func_ss_tns.rpt
set stream_in [get_ports {ls_valid ls_sop ls_port[*] ls_nsc[*] ls_init ls_data[*]}]
report_checks -from $stream_in -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/5_place_stream_inputs.rpt
check_setup -verbose -unconstrained_endpoints > $build/reports/5_place_unconstrained.rpt
