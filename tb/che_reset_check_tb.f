rtl/che_pkg.sv
rtl/che_ahb_port.sv
rtl/che_bcast.sv
rtl/che_cfg.sv
rtl/che_clock_gate.sv
rtl/che_coef_store.sv
rtl/che_cov_update.sv
rtl/che_credit.sv
rtl/che_csa.sv
rtl/che_csa_tree.sv
rtl/che_delay_line.sv
rtl/che_fir.sv
rtl/che_hdr_seq.sv
rtl/che_multiplier.sv
rtl/che_reduce.sv
rtl/che_reset_sync.sv
rtl/che_round_sat.sv
rtl/che_set_select.sv
rtl/che_sram_256x128.sv
rtl/che_sram_256x64.sv
rtl/che_stat_store.sv
rtl/che_sync.sv
rtl/che_tile.sv
rtl/che_tile_stats.sv
rtl/che_top.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/che_reset_check_tb.sv
