# yosys -c scripts/cell_models.tcl, with MODELS set to the file to write
source flow/common/platform.tcl
set models $::env(MODELS)

# logic and flops from the slow corner's functions
foreach file $libs(ss) {
  yosys read_liberty -ignore_miss_func $file
}
yosys write_verilog -noattr $models

# the Liberty reader leaves out the clock gates, whose function is a state table. Each
# gate gets the project's own ICGx1 model under its name.
set source [open tb/models/ICGx1_ASAP7_75t_R.sv]
set gate_model [read $source]
close $source
set gates {}
foreach file $libs(ss) {
  if {![string match *_SEQ_* $file]} {
    continue
  }
  set source [open $file]
  set gates [concat $gates [regexp -all -inline {\mICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+} [read $source]]]
  close $source
}
set output [open $models a]
foreach gate [lsort -unique $gates] {
  if {$gate ne "ICGx1_ASAP7_75t_R"} {
    puts $output [string map [list ICGx1_ASAP7_75t_R $gate] $gate_model]
  }
}

# taps and fill have no logic
foreach cell [concat [list $tap_cell] $fill_cells] {
  puts $output "module $cell;\nendmodule\n"
}
close $output
