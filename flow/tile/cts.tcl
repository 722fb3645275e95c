source flow/common/platform.tcl
source flow/tile/plan.tcl
set_thread_count 4

# slow corner for setup, fast corner for hold
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
define_corners ss ff
foreach corner {ss ff} {
  foreach file $libs($corner) {
    read_liberty -corner $corner $file
  }
}
read_db $build/4_1_stitch.odb
read_sdc constraints/${design}_func.sdc
source flow/common/rc.tcl
set_dont_use $dont_use_layout
set_routing_layers -signal $min_layer-$max_layer

# clock gates on the fastest threshold, since they stand in every register's clock path
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG\w+)_ASAP7_75t_(L|R)$} $name -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  }
}

# clock tree from the pin on the west edge
clock_tree_synthesis -no_gate_clones \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
detailed_placement

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# slew and capacitance with scan_en free, because case analysis hides its fanout from repair.
# The fanout bound splits the shift enable's nets, whose slew sign-off read at 364 ps
# against the scan flops' 320 ps limit while the flow's own estimate stayed under 100.
unset_case_analysis [get_ports scan_en]
set_max_fanout 32 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup in functional mode, then the stage balance
repair_timing -setup -setup_margin 0
source flow/tile/stages.tcl
balance_stages 50

# scan_en is freed for hold repair, so that the shift paths between neighbouring flops get buffers too.
# It stays held for setup, because scan_en to scan_out has no budget at the functional period.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 20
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

write_db $build/4_2_cts.odb
write_def $build/4_2_cts.def

# slack by mode, over both corners
estimate_parasitics -placement
set report $build/reports/4_2_cts
file mkdir $build/reports
set summary [open $report.txt w]
foreach {mode held} {shift 1 func 0} {
  set_case_analysis $held [get_ports scan_en]
  puts $summary [format "%s: setup worst %.1f total %.1f, hold worst %.1f total %.1f" $mode \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt
