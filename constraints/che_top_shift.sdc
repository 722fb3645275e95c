# compute and fabric clocks, both at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds scan_en high, so every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation, twice as much on the typical-only srams
source [file join [file dirname [info script]] ../flow/common/derates.sdc]

# neighbouring drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# fabric-side ports and the hclk chain
set fabric_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[71]}]
set fabric_out [get_ports {hrdata[*] hreadyout hresp scan_out[71]}]
set_input_delay {*}$fabric -max 5000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 5000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# every other port, at half the shift period
set scan_in_compute {}
set scan_out_compute {}
for {set chain 0} {$chain < 71} {incr chain} {
  lappend scan_in_compute "scan_in\[$chain\]"
  lappend scan_out_compute "scan_out\[$chain\]"
}
set compute_in [get_ports [concat {ls_valid ls_sop ls_port[*] ls_nsc[*] ls_init ls_data[*]} $scan_in_compute]]
set compute_out [get_ports [concat {ls_ready ls_credit_valid ls_credit_port[*] est_valid est_sop est_port[*] est_nsc[*] est_data[*]} $scan_out_compute]]
set_input_delay {*}$compute -max 5000 $compute_in
set_input_delay {*}$compute -min 0 $compute_in
set_output_delay {*}$compute -max 5000 $compute_out
set_output_delay {*}$compute -min 0 $compute_out

# clk and hclk are asynchronous. Every path between them ends on a two-flop
# synchronizer or on data held stable under a synchronized request, so it is
# bounded to one compute period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks, and the max delay above stays
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asynchronous at the pin and enters through a reset synchronizer,
# so it gets the same bound over its edge at the pin and no hold check
set_input_delay {*}$compute 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]
