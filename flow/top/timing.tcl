source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 4

# one mode a session: MODE is func or shift
set mode $::env(MODE)
source flow/top/libraries.tcl
read_db $build/5_place.odb
read_sdc constraints/${design}_${mode}.sdc
source flow/common/rc.tcl
estimate_parasitics -placement

file mkdir $build/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/5_timing_${mode}_ss.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/5_timing_${mode}_ss_hold.rpt
report_wns > $build/reports/5_timing_${mode}_ss_wns.rpt
report_tns > $build/reports/5_timing_${mode}_ss_tns.rpt
check_setup -verbose -unconstrained_endpoints > $build/reports/5_timing_${mode}_unconstrained.rpt
set summary [open $build/reports/5_timing_${mode}_ss.txt w]
puts $summary [format "setup worst %.1f total %.1f, hold worst %.1f total %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary

# the coefficient path edge by edge, from the header at the south edge to the tiles
proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} {
    return "no path"
  }
  format "%.1f ps" [get_property [lindex $paths 0] slack]
}
set copies [get_cells {u_bcast.g_region*.region_coef*}]
set summary [open $build/reports/5_timing_${mode}_coef.txt w]
puts $summary "edge 0 to 1, header to statistics store: [worst_slack -to [get_pins u_stat_store.u_sram.u_ram/addr_in*]]"
puts $summary "edge 1 to 2, statistics store to set index: [worst_slack -to [get_cells u_stat_store.set_index*]]"
puts $summary "edge 2 to 3, set index to coefficient store: [worst_slack -to [get_pins u_coef_store.g_bank*.u_ram/addr_in*]]"
puts $summary "edge 3 to 4, coefficient store to output register: [worst_slack -to [get_cells u_coef_store.coef_word*]]"
for {set region 0} {$region < 4} {incr region} {
  set region_copies [get_cells "u_bcast.g_region?$region?.region_coef*"]
  puts $summary "edge 4 to 5, output register to region $region: [worst_slack -to $region_copies]"
  puts $summary "edge 5 to 6, region $region to its tiles: [worst_slack -from $region_copies]"
}
close $summary
report_checks -to $copies -path_delay max -group_path_count 4 -format full_clock_expanded > $build/reports/5_timing_${mode}_coef.rpt
report_checks -from $copies -path_delay max -group_path_count 4 -format full_clock_expanded >> $build/reports/5_timing_${mode}_coef.rpt

# stream inputs apart, since their port registers stand at the pins
report_checks -from [get_ports ls_*] -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/5_timing_${mode}_stream_inputs.rpt
