source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 4

# fast corner, on the routed wires as sign-off extracts them
foreach file $libs(ff) {
  read_liberty $file
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_liberty $macro_lib($ram)
}
read_liberty $tile_views/che_tile_ff.lib
read_db $build/2_route.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $dont_use_layout
set_routing_layers -signal $min_layer-$max_layer -clock M6-$max_layer
file mkdir $build/reports
read_spef $build/2_route.spef

# Hold is mended as in the routed hold ECO of the top, with the smallest delay cell before
# each new end under the margin, scan_en freed for the shift paths. The new ends are the
# register and memory pins that the ECO's gates drive.
unset_case_analysis [get_ports scan_en]
set margin 10
set block [ord::get_db_block]
set end_names {}
foreach inst [$block getInsts] {
  if {![string match eco2_* [$inst getName]]} continue
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load getIoType] eq "INPUT" && ([$master isBlock] || [string match SDF* [$master getName]])} {
      lappend end_names "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
}
set new_ends [get_pins $end_names]
set ends {}
foreach pin $new_ends {
  if {[get_property $pin slack_min] < $margin} {
    lappend ends $pin
  }
}
puts [format "hold at the new ends: worst %.1f, %d of %d under %d ps; design worst %.1f" \
  [tcl::mathfunc::min {*}[lmap pin $new_ends { get_property $pin slack_min }]] \
  [llength $ends] [llength $new_ends] $margin [sta::worst_slack -min]]
report_checks -path_delay min -to $new_ends

if {[llength $ends]} {
  remove_fillers
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set added 0
  foreach end $ends {
    for {set step 0} {$step < 8 && [get_property $end slack_min] < $margin} {incr step} {
      insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $end \
        -buffer_name hold_eco2 -net_name hold_eco2_net
      incr added
    }
  }
  puts "delay cells added: $added"

  # start cells stay locked while the delay cells are legalized
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]} {
      if {[dict get $places $name] ne [$inst getLocation]} {
        error "start cell $name moved in legalization"
      }
      continue
    }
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
  filler_placement $fill_cells
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
      -output_drc $build/reports/3_repair_drc.rpt -droute_end_iter 64 -verbose 1
    set report [open $build/reports/3_repair_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "detailed route call $call: $violations violations"
    if {!$violations} break
  }
  set antennas [check_antennas -report_file $build/reports/3_repair_antenna.rpt]
  puts "antenna violations after detailed route: $antennas"
  check_placement -verbose
  global_connect
}
set_case_analysis 0 [get_ports scan_en]

write_db $build/3_repair.odb
write_def $build/3_repair.def
