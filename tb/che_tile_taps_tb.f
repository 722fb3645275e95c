rtl/che_pkg.sv
rtl/che_clock_gate.sv
rtl/che_csa.sv
rtl/che_csa_tree.sv
rtl/che_multiplier.sv
rtl/che_delay_line.sv
rtl/che_fir.sv
rtl/che_round_sat.sv
rtl/che_tile_stats.sv
rtl/che_tile.sv
tb/models/ICGx1_ASAP7_75t_R.sv
model/che_model.sv
tb/che_bench_pkg.sv
tb/che_tile_taps_tb.sv
