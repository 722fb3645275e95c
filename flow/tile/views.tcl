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
read_db $build/4_place.odb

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
read_sdc $views/${design}_views.sdc
source flow/common/rc.tcl

# the placed tile has no clock tree yet. A stock tree, built in this session and not kept,
# gives the model an insertion delay and real clock slews in place of the bare gated nets.
set_dont_use $dont_use_layout
clock_tree_synthesis -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $views/${design}_${corner}_clock.rpt

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
