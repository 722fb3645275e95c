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
