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
read_db $build/5_route.odb

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build/6_final.v

# slack on extracted wires, once the database and the DEF are written
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
set report $build/reports/6_final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt
set summary [open $report.txt w]
puts $summary [format "setup worst %.1f total %.1f, hold worst %.1f total %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary
