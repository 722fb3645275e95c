# compute and fabric clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation, twice as much on the typical-only srams
source [file join [file dirname [info script]] ../flow/common/derates.sdc]

# neighbouring drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# least-squares stream and credit return
set stream_in [get_ports {ls_valid ls_sop ls_port[*] ls_nsc[*] ls_init ls_data[*]}]
set stream_out [get_ports {ls_ready ls_credit_valid ls_credit_port[*]}]
set_input_delay {*}$compute -max 650 $stream_in
set_input_delay {*}$compute -min 0 $stream_in
set_output_delay {*}$compute -max 650 $stream_out
set_output_delay {*}$compute -min 0 $stream_out

# smoothed estimates
set estimates [get_ports {est_valid est_sop est_port[*] est_nsc[*] est_data[*]}]
set_output_delay {*}$compute -max 450 $estimates
set_output_delay {*}$compute -min 0 $estimates

# ahb-lite, with hresetn timed as an address-phase input
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# scan inputs matter only while scan_en is high, so they are held here
set_case_analysis 0 [get_ports {scan_in[*]}]

# scan outputs hold still here and get a token budget
# chain 71 is the hclk chain
set scan_out_compute {}
for {set chain 0} {$chain < 71} {incr chain} {
  lappend scan_out_compute "scan_out\[$chain\]"
}
set_output_delay {*}$compute -max 100 [get_ports $scan_out_compute]
set_output_delay {*}$compute -min 0 [get_ports $scan_out_compute]
set_output_delay {*}$fabric -max 100 [get_ports {scan_out[71]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[71]}]

# The tiles' timing views cannot carry the scan_en constant to their scan outputs, so
# chains 0 to 63 keep a path from each tile's clock. Here scan_en is low and the tiles
# hold those outputs at 0 (the bench checks it every cycle); in shift mode they change
# once a 10 ns shift cycle, so they are given ten compute cycles.
set_multicycle_path 10 -setup -to [get_ports [lrange $scan_out_compute 0 63]]
set_multicycle_path 9 -hold -to [get_ports [lrange $scan_out_compute 0 63]]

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
