source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 4

source flow/top/libraries.tcl
read_db $build/3_repair.odb

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build/6_final.v
