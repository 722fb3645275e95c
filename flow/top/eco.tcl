source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 8

# fast corner alone, on the routed wires as sign-off extracts them
foreach file $libs(ff) {
  read_liberty $file
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_liberty $macro_lib($ram)
}
read_liberty $tile_views/che_tile_ff.lib
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $dont_use_layout
set_routing_layers -signal $min_layer-$max_layer -clock M6-$max_layer

file mkdir $build/reports
read_spef $build/5_route.spef

# The routed tree comes out some tens of ps from the placement's estimates, so the few ends
# that then miss hold are mended here, and only their nets are routed again. The margin covers
# the port budgets' reference register, which sign-off's timer picks up to 8 ps from this one.
# scan_en is freed, as in the earlier hold passes, for the shift paths.
unset_case_analysis [get_ports scan_en]
set margin 10
set ends [lmap path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
  get_full_name [get_property $path_end endpoint]
}]
set missed [llength $ends]
puts [format "hold on the routed wires: worst %.1f total %.1f, %d ends under %d ps" \
  [sta::worst_slack -min] [sta::total_negative_slack -min] $missed $margin]

set block [ord::get_db_block]
if {$missed} {
  # places and pins before the repair
  remove_fillers
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  # The repair command pads far more ends than miss here, against crosstalk that no limit
  # asks for, so each end gets the smallest delay cell in front of it until it meets the margin.
  global_route -start_incremental
  set added 0
  foreach end $ends {
    for {set step 0} {$step < 8 && [get_property [get_pins $end] slack_min] < $margin} {incr step} {
      insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $end] \
        -buffer_name hold_routed -net_name hold_routed_net
      incr added
    }
  }
  puts "delay cells added: $added"
  detailed_placement

  # the wires of every net at a new or moved cell are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets routed again: [dict size $touched]"
  global_route -end_incremental
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
      -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
    set report [open $build/reports/5_eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "detailed route call $call: $violations violations"
    if {!$violations} break
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}
set_case_analysis 0 [get_ports scan_en]

write_db $build/5_eco.odb
write_def $build/5_eco.def
