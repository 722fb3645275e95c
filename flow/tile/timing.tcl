source flow/common/platform.tcl
source flow/tile/plan.tcl
set_thread_count 4

# one mode and corner a session, named by MODE (func or shift) and CORNER (ss or ff)
set mode $::env(MODE)
set corner $::env(CORNER)
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file $libs($corner) {
  read_liberty $file
}
read_db $build/4_place.odb
read_sdc constraints/${design}_$mode.sdc
source flow/common/rc.tcl
estimate_parasitics -placement

set report $build/reports/4_place_${mode}_$corner
file mkdir $build/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt
set summary [open $report.txt w]
puts $summary [format "setup worst %.1f total %.1f, hold worst %.1f total %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary
