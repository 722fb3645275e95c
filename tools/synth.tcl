# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS EXTRA_LIBS RTL_FILES..
lassign $argv top out_dir sdc threads extra_libs
set rtl_files [lrange $argv 5 end]
source flow/common/platform.tcl
set_thread_count $threads

# slow corner, all three flavours, macros last
foreach file $libs(ss) {
  read_liberty $file
}
foreach file $extra_libs {
  read_liberty $file
}
set_dont_use $dont_use_synthesis
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}

# registers keep their names and stay, so that the layout pairs with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# at the top the tile is a hardened block
if {$top eq "che_top"} {
  read_rtl -blackbox che_tile
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff -read_dir flow/common $sdc

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
