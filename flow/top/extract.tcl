source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 8

# A routed layout, named by LAYOUT, is read from its DEF and extracted here as sign-off
# extracts it: the router's own extraction gave clock nets about a tenth less capacitance,
# which left hold misses at the fast corner that only sign-off saw.
set layout $::env(LAYOUT)
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_lef $macro_lef($ram)
}
read_lef $tile_lef
read_def $build/$layout.def

# vias take the resistance that the platform gives them for estimates, in ohms a cut
set rc_file [open $platform_dir/setRC.tcl]
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V[0-9]+) -resistance (\S+)} [read $rc_file]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$layout.spef
