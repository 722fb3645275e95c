# compute clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# the top's feed buffers and wiring
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source flow/common/derates.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lane, control and coefficient inputs from the top's feed registers
set tile_inputs [get_ports {rst_n lane_* coef_data* scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs

# estimates to the north strip, statistics to the south strip
set tile_outputs [get_ports {est_data* st_valid st_data* scan_out*}]
set_output_delay {*}$outside -max 500 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
