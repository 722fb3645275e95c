# sta -exit flow/handoff/read_liberty.tcl, with LIB, DESIGN, WRAPPER and REPORT set
set lib $::env(LIB)
set design $::env(DESIGN)
set report $::env(REPORT)
set name [file tail $lib]

proc fail {message} {
  puts "FAIL: $::name: $message"
  exit 1
}

if {[catch {read_liberty $lib} message]} {
  fail "cannot read it: $message"
}
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  fail "holds [llength $cells] cells named $design"
}

# one copy of the block, every port of its netlist on a pin of the model
read_verilog $::env(WRAPPER)
if {![link_design ${design}_wrapper]} {
  fail "${design}_wrapper does not link"
}
set ports [llength [get_ports *]]
set pins [llength [get_pins u_block/*]]
if {$pins != $ports} {
  fail "the model has $pins of the netlist's $ports port bits"
}

# every clock pin of the model gets a clock, every other port a delay from the first
set clock_pins [get_lib_pins -quiet */$design/* -filter "is_register_clock == 1"]
if {![llength $clock_pins]} {
  fail "no clock pin"
}
set clock_names {}
foreach pin $clock_pins {
  set clock_name [get_name $pin]
  create_clock -name $clock_name -period 1000 [get_ports $clock_name]
  lappend clock_names $clock_name
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock [lindex $clock_names 0] $data_inputs
set_output_delay 0 -clock [lindex $clock_names 0] [all_outputs]

# checks at the model's inputs and arcs to its outputs
set checks [find_timing_paths -path_delay max -to [get_pins u_block/*] -group_path_count 100000 -endpoint_path_count 1]
set arcs [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1]
set hold [find_timing_paths -path_delay min -to [get_pins u_block/*] -group_path_count 100000 -endpoint_path_count 1]
report_checks -path_delay min_max -group_path_count 3 > $report
puts [format "%s: cell %s, %d port bits, clocks %s, %d inputs with setup and %d with hold checks, %d outputs with arcs" \
  $name [get_full_name [lindex $cells 0]] $ports [join $clock_names {, }] [llength $checks] [llength $hold] [llength $arcs]]
if {![llength $checks] || ![llength $hold]} {
  fail "no input has a setup and a hold check"
}
if {![llength $arcs]} {
  fail "no output has an arc from a clock"
}
puts "PASS: $name reads back in the timer"
