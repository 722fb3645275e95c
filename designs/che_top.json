{
  "top": "che_top",
  "files": [
    "rtl/che_pkg.sv",
    "rtl/che_clock_gate.sv",
    "rtl/che_sync.sv",
    "rtl/che_reset_sync.sv",
    "rtl/che_sram_256x64.sv",
    "rtl/che_sram_256x128.sv",
    "rtl/che_csa.sv",
    "rtl/che_csa_tree.sv",
    "rtl/che_multiplier.sv",
    "rtl/che_delay_line.sv",
    "rtl/che_fir.sv",
    "rtl/che_round_sat.sv",
    "rtl/che_tile_stats.sv",
    "rtl/che_tile.sv",
    "rtl/che_ahb_port.sv",
    "rtl/che_cfg.sv",
    "rtl/che_hdr_seq.sv",
    "rtl/che_coef_store.sv",
    "rtl/che_stat_store.sv",
    "rtl/che_bcast.sv",
    "rtl/che_reduce.sv",
    "rtl/che_cov_update.sv",
    "rtl/che_set_select.sv",
    "rtl/che_credit.sv",
    "rtl/che_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "che_top_tb",
    "files": [
      "model/che_model.sv",
      "tb/che_bench_pkg.sv",
      "tb/che_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=reset_stream+rst_n_release",
      "+test=reset_ahb+hresetn_release",
      "+test=ahb_traffic",
      "+test=min_bursts+reset_pulses+near_ties+cancel_ties+access_times +hclk_phase_ns=0.75",
      "+test=full_scale+release_window +hclk_phase_ns=0.45",
      "+test=default_set+threshold_writes+reset_writes+access_times +hclk_phase_ns=1.15",
      "+test=errors+error_pairs+ready_enable+nsc_cut+status_clear",
      "+test=ports+release_window +hclk_phase_ns=0.55",
      "+test=random+snr_select+short_average +seed=1",
      "+test=random+release_window +seed=2 +hclk_ns=1.7",
      "+test=random+release_window +seed=3 +hclk_ns=3.1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/che_model.sv",
  "macros": [
    "che_tile",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/plan.tcl",
    "sdc": [
      "constraints/che_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
