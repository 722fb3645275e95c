source flow/common/platform.tcl
source flow/tile/plan.tcl
set_thread_count 4

# one corner a session, named by CORNER (ss or ff)
set corner $::env(CORNER)
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file $libs($corner) {
  read_liberty $file
}
read_db $build/6_final.odb

# the slow library's driver on the clock port would enter every arc of the model, so the
# views are timed from a copy of the constraints without the driving cells.
set views $build/views
file mkdir $views
set source [open constraints/${design}_func.sdc]
set copy [open $views/${design}_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $views/${design}_views.sdc
set_propagated_clock [all_clocks]

# routed wires, extracted
source flow/common/rc.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design}_${corner}.spef
read_spef $views/${design}_${corner}.spef
report_clock_skew > $views/${design}_${corner}_clock.rpt
report_clock_latency > $views/${design}_${corner}_latency.rpt

# functional arcs, with scan_en held at 0
write_timing_model -library_name ${design}_$corner $views/${design}_${corner}_func.lib

# Held at 0, scan_en blocks every arc to scan_out and has no checks of its own. The scan
# ports are timed again with it free, and the make rule takes only their pins from this
# model into the view, so that the functional arcs stay those of the held timing.
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name ${design}_$corner $views/${design}_${corner}_scan.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
