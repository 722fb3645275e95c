source flow/common/platform.tcl

# one block, mode, corner and view a session: DESIGN is che_top or che_tile, VIEW layout (the
# routed netlist with its parasitics) or model (the hand-off Liberty in a netlist of its own)
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
source flow/[dict get {che_top top che_tile tile} $design]/plan.tcl
set handoff $::env(HANDOFF)
set case ${design}_${mode}_$corner

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# a few ports of each stream
set ports {
  che_top {
    func {inputs {ls_valid ls_sop ls_port[0] ls_data[0] ls_data[112] ls_data[511]}
          outputs {est_valid est_sop est_port[0] est_data[0] est_data[256] est_data[511]}}
    shift {inputs {ls_valid ls_sop ls_port[0] ls_data[0] ls_data[112] ls_data[511] scan_in[0] scan_in[70]}
           outputs {est_valid est_sop est_port[0] est_data[0] est_data[256] est_data[511] scan_out[0] scan_out[70]}}
  }
  che_tile {
    func {inputs {lane_valid lane_sop lane_data[0] coef_data[0] rst_n}
          outputs {est_data[0] est_data[31] st_valid st_data[0]}}
  }
}

foreach file $libs($corner) {
  read_liberty $file
}
if {$view eq "layout"} {
  if {$design eq "che_top"} {
    foreach ram {fakeram_256x64 fakeram_256x128} {
      read_liberty $macro_lib($ram)
    }
    read_liberty $tile_views/che_tile_$corner.lib
  }
  read_verilog $build/6_final.v
  if {![link_design $design]} {
    fail "$design does not link"
  }
  read_spef $build/6_final.spef
} else {
  read_liberty $handoff/$design/[expr {$design eq "che_top" ? $case : "${design}_$corner"}].lib
  read_verilog $handoff/readback/${design}_wrapper.v
  if {![link_design ${design}_wrapper]} {
    fail "${design}_wrapper does not link"
  }
}

set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# the constraints as resolved on the routed top, with the register that the budgets refer to
if {$view eq "layout" && $design eq "che_top"} {
  write_sdc $handoff/$design/$case.sdc
}

# Times count from the clock's edge at the block's clock port, so that they do not depend on the
# register that the budgets are referred to: an input's setup is the latest arrival at the port
# before the capturing edge, its hold the earliest after the launching one, and an output's
# delay its arrival after the launching edge. Each includes the clock uncertainty of the SDC.
set table [open $handoff/port_timing/$case.$view.tsv w]
set report $handoff/port_timing/$case.$view.rpt
file delete $report
foreach direction {input output} option {-from -to} {
  foreach port [dict get $ports $design $mode ${direction}s] {
    if {![llength [get_ports -quiet $port]]} {
      fail "no port $port"
    }
    foreach side {max min} {
      set end [lindex [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1] 0]
      set quantity [dict get {input {max setup min hold} output {max delay_max min delay_min}} $direction $side]
      if {$end eq ""} {
        puts $table [join [list $port $quantity none] \t]
        continue
      }
      set slack [sta::time_sta_ui [$end slack]]
      set start [get_property [lindex [get_property $end points] 0] arrival]
      if {$direction eq "output"} {
        set value [sta::time_sta_ui [$end data_arrival_time]]
      } elseif {$side eq "max"} {
        set value [expr {[get_property [$end target_clk] period] - $slack - $start}]
      } else {
        set value [expr {$start - $slack}]
      }
      puts $table [join [list $port $quantity [format %.1f $value] [get_full_name [get_property $end endpoint]]] \t]
      report_checks $option [get_ports $port] -path_delay $side -format full_clock_expanded >> $report
    }
  }
}
close $table
