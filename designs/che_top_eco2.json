{
  "top": "che_top",
  "files": [
    "build/eco2/src/rtl/che_pkg.sv",
    "build/eco2/src/rtl/che_clock_gate.sv",
    "build/eco2/src/rtl/che_sync.sv",
    "build/eco2/src/rtl/che_reset_sync.sv",
    "build/eco2/src/rtl/che_sram_256x64.sv",
    "build/eco2/src/rtl/che_sram_256x128.sv",
    "build/eco2/src/rtl/che_csa.sv",
    "build/eco2/src/rtl/che_csa_tree.sv",
    "build/eco2/src/rtl/che_multiplier.sv",
    "build/eco2/src/rtl/che_delay_line.sv",
    "build/eco2/src/rtl/che_fir.sv",
    "build/eco2/src/rtl/che_round_sat.sv",
    "build/eco2/src/rtl/che_tile_stats.sv",
    "build/eco2/src/rtl/che_tile.sv",
    "build/eco2/src/rtl/che_ahb_port.sv",
    "build/eco2/src/rtl/che_cfg.sv",
    "build/eco2/src/rtl/che_hdr_seq.sv",
    "build/eco2/src/rtl/che_coef_store.sv",
    "build/eco2/src/rtl/che_stat_store.sv",
    "build/eco2/src/rtl/che_bcast.sv",
    "build/eco2/src/rtl/che_reduce.sv",
    "build/eco2/src/rtl/che_cov_update.sv",
    "build/eco2/src/rtl/che_set_select.sv",
    "build/eco2/src/rtl/che_credit.sv",
    "build/eco2/src/rtl/che_top.sv"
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
      "build/eco2/src/model/che_model.sv",
      "build/eco2/src/tb/che_bench_pkg.sv",
      "build/eco2/src/tb/che_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=reset_stream+rst_n_release+reset_lengths+short_reset_stats",
      "+test=short_powerup+reset_ahb+hresetn_release +powerup_edges=2",
      "+test=ahb_traffic+update_resets+refused_writes+release_reads+release_edge",
      "+test=min_bursts+reset_pulses+near_ties+cancel_ties+access_times+refused_writes+release_reads+release_edge +hclk_phase_ns=0.75",
      "+test=full_scale+release_window +hclk_phase_ns=0.45 +hclk_ns=10",
      "+test=short_powerup+default_set+threshold_writes+reset_writes+access_times +hclk_phase_ns=1.15 +powerup_edges=1",
      "+test=errors+error_pairs+ready_enable+nsc_cut+status_clear+refused_writes+release_reads+release_edge +hclk_phase_ns=1.55",
      "+test=ports+release_window +hclk_phase_ns=0.55",
      "+test=random+snr_select+short_average +seed=1",
      "+test=random+release_window+refused_writes+release_reads+release_edge +seed=2 +hclk_ns=4.1",
      "+test=random+release_window+refused_writes+release_edge+close_resets +seed=3 +hclk_ns=3.1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/che_model.sv",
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
