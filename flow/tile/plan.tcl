set design che_tile
set build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/che_tile"}]

# core sized for the scan netlist at this share
set utilization 0.60
set core_margin 0.54

# routing and supply layers
set min_layer M2
set max_layer M5
set pin_layer_vertical M5
set pin_layer_horizontal M4

# ports by edge, with the clock at the middle of the west edge
set south_ports {rst_n lane_valid lane_sop lane_last lane_first lane_variant* lane_data* coef_data* scan_en scan_in* st_valid st_data* scan_out*}
set north_ports {est_data*}
set west_ports {clk}
