source flow/common/platform.tcl
source flow/tile/plan.tcl
set_thread_count 4

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file $libs(ss) {
  read_liberty $file
}
read_db $build/3_pdn.odb
read_sdc constraints/${design}_func.sdc
source flow/common/rc.tcl
set_dont_use $dont_use_layout
set_routing_layers -signal $min_layer-$max_layer

# port buffers
# case analysis holds scan_en in this mode, so buffer_ports passes it over and it is buffered by hand.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# placement and repair
global_placement -timing_driven -density 0.70 -random_seed 1
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# stage balance
source flow/tile/stages.tcl
balance_stages 50

improve_placement
check_placement -verbose

# new buffers join the supply nets
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog -remove_cells [list $tap_cell] $build/4_place.v

# open ends, unclocked registers and loops, none expected
file mkdir $build/reports
check_setup -verbose > $build/reports/4_place_check_setup.rpt
