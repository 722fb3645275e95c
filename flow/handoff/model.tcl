source flow/common/platform.tcl
source flow/top/plan.tcl

# one mode and one corner a session: MODE is func or shift, CORNER ss or ff
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(HANDOFF)/$design
foreach file $libs($corner) {
  read_liberty $file
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_liberty $macro_lib($ram)
}
read_liberty $tile_views/che_tile_$corner.lib
read_db $build/6_final.odb

# The driving cell on the clock ports would enter every arc of the model, so set_driving_cell
# does nothing while the mode's constraints are read. They are read from their own place,
# because they source the derates by a path relative to themselves.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

source flow/common/rc.tcl
read_spef $build/6_final.spef

file mkdir $out/reports
report_clock_latency > $out/reports/${design}_${mode}_${corner}_latency.rpt
report_clock_skew > $out/reports/${design}_${mode}_${corner}_skew.rpt
write_timing_model -library_name ${design}_${mode}_$corner $out/${design}_${mode}_$corner.lib
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/reports/${design}_abstract.lef
}
