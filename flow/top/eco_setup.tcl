source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 8

# One corner a session, since the port budgets' reference register is picked for each corner:
# CORNER=ff writes each hold buffer's delay and the hold slack at its endpoint, and
# CORNER=ss takes buffers out of the paths that miss setup where that table allows it.
set corner $::env(CORNER)
foreach file $libs($corner) {
  read_liberty $file
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_liberty $macro_lib($ram)
}
read_liberty $tile_views/che_tile_$corner.lib
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
read_spef $build/5_eco.spef

# The hold passes pad the stream inputs with buffers for each mode and corner in turn, and a
# few such paths end up a little short of setup at SS. A hold buffer on such a path is taken
# out where the fast corner keeps its hold margin without it.
set setup_margin 5
set hold_margin 8
set block [ord::get_db_block]
proc hold_buffers {path_end} {
  set found {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || ![string match hold* [get_name $inst]]} continue
    if {[get_name $inst] ni $found} {
      lappend found [get_name $inst]
    }
  }
  return $found
}
proc arrival_min {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

set table $build/reports/5_eco_setup_hold.tsv
if {$corner eq "ff"} {
  set out [open $table w]
  foreach inst [get_cells hold*] {
    set name [get_name $inst]
    # untimed buffers (on scan paths held by case analysis) have no finite arrival
    if {![catch {expr {[arrival_min [get_pins $name/Y]] - [arrival_min [get_pins $name/A]]}} delay]
        && abs($delay) < 1e6} {
      puts $out [format "%s\t%.2f" $name $delay]
    }
  }
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {![catch {expr {abs($slack) < 1e6}} finite] && $finite} {
      puts $out [format "%s\t%.2f" [get_full_name $pin] $slack]
    }
  }
  close $out
  exit
}
set fast [dict create]
set in [open $table]
foreach line [split [string trim [read $in]] \n] {
  dict set fast {*}[split $line \t]
}
close $in

remove_fillers
global_route -start_incremental
set touched {}
set removed 0
for {set round 0} {$round < 10} {incr round} {
  set ends [lmap path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
    -group_path_count 1000 -endpoint_path_count 1] { get_property $path_end endpoint }]
  if {![llength $ends]} break
  set progress 0
  foreach pin $ends {
    set endpoint [get_full_name $pin]
    set path_end [find_timing_paths -path_delay max -to $pin]
    if {[get_property $path_end slack] >= $setup_margin || ![dict exists $fast $endpoint]} continue
    set hold_slack [dict get $fast $endpoint]
    foreach name [hold_buffers $path_end] {
      if {![dict exists $fast $name]} continue
      set delay [dict get $fast $name]
      if {$hold_slack - $delay < $hold_margin} continue
      set inst [$block findInst $name]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      dict set touched [$input getName] 1
      set hold_slack [expr {$hold_slack - $delay}]
      dict set fast $endpoint $hold_slack
      puts [format "removed %s (%.1f ps at the fast corner) from the path to %s" $name $delay $endpoint]
      incr removed
      incr progress
      break
    }
  }
  if {!$progress} break
}
puts "hold buffers removed: $removed"

# the nets that lost a buffer are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {$removed} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
      -output_drc $build/reports/5_eco_setup_drc.rpt -droute_end_iter 64 -verbose 1
    set report [open $build/reports/5_eco_setup_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "detailed route call $call: $violations violations"
    if {!$violations} break
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# what is left, by the wires' estimate after the edits
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build/5_eco_setup.odb
write_def $build/5_eco_setup.def
