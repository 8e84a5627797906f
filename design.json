{
  "top": "athenry_bpe",
  "files": [
    "rtl/bpe_sync.sv",
    "rtl/bpe_reset_sync.sv",
    "rtl/bpe_clock_gate.sv",
    "rtl/bpe_sram_512x32.sv",
    "rtl/bpe_sram_256x32.sv",
    "rtl/bpe_intake.sv",
    "rtl/bpe_grant_table.sv",
    "rtl/bpe_scheduler.sv",
    "rtl/bpe_queue_state.sv",
    "rtl/bpe_desc_cache.sv",
    "rtl/bpe_fetch.sv",
    "rtl/bpe_axi_read.sv",
    "rtl/bpe_realign.sv",
    "rtl/bpe_ring.sv",
    "rtl/bpe_burst.sv",
    "rtl/bpe_regs.sv",
    "rtl/bpe_ahb_bridge.sv",
    "rtl/athenry_bpe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "hclk", "period_ns": 16.0, "target_ns": 16.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "athenry_bpe_tb",
    "files": ["tb/athenry_bpe_model_pkg.sv", "tb/athenry_bpe_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=small_sdu",
      "+test=sdu_rates",
      "+test=core_reset,ahb_reset,ahb_core_reset",
      "+test=flag_points,flag_next_burst,flag_rewind_start",
      "+test=ploam_stop",
      "+test=underrun,underrun_next_burst,underrun_long_burst,underrun_inside_burst",
      "+test=drops,fill_gaps",
      "+test=big_grant,chain_over_ring",
      "+test=contiguous_grants,chain_arriving",
      "+test=frame_interleave,every_queue,handover_fill_index,handover_short_sdus",
      "+test=latency"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/athenry_bpe_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/athenry_bpe_func.sdc"]},
  "goal": {"figure": "upstream_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
