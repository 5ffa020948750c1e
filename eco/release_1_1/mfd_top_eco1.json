{
  "top": "mfd_top",
  "files": [
    "build/mfd_top_eco1/src/rtl/ahb_regs.sv",
    "build/mfd_top_eco1/src/rtl/async_fifo.sv",
    "build/mfd_top_eco1/src/rtl/bank_xbar.sv",
    "build/mfd_top_eco1/src/rtl/bist_collar_1p.sv",
    "build/mfd_top_eco1/src/rtl/bist_collar_2p.sv",
    "build/mfd_top_eco1/src/rtl/cand_list.sv",
    "build/mfd_top_eco1/src/rtl/clock_gate.sv",
    "build/mfd_top_eco1/src/rtl/fft_engine.sv",
    "build/mfd_top_eco1/src/rtl/frac_divider.sv",
    "build/mfd_top_eco1/src/rtl/handshake_sync.sv",
    "build/mfd_top_eco1/src/rtl/mag_accum.sv",
    "build/mfd_top_eco1/src/rtl/mag_unit.sv",
    "build/mfd_top_eco1/src/rtl/mbist_ctrl.sv",
    "build/mfd_top_eco1/src/rtl/mfd_slice.sv",
    "build/mfd_top_eco1/src/rtl/mfd_top.sv",
    "build/mfd_top_eco1/src/rtl/refine.sv",
    "build/mfd_top_eco1/src/rtl/rep_bcast.sv",
    "build/mfd_top_eco1/src/rtl/reset_sync.sv",
    "build/mfd_top_eco1/src/rtl/rpt_tx.sv",
    "build/mfd_top_eco1/src/rtl/slice_bist.sv",
    "build/mfd_top_eco1/src/rtl/slice_ctrl.sv",
    "build/mfd_top_eco1/src/rtl/spec_mult.sv",
    "build/mfd_top_eco1/src/rtl/spec_rx.sv",
    "build/mfd_top_eco1/src/rtl/spec_store.sv",
    "build/mfd_top_eco1/src/rtl/sram_512x32_1p.sv",
    "build/mfd_top_eco1/src/rtl/sram_512x32_2p.sv",
    "build/mfd_top_eco1/src/rtl/sram_512x64_1p.sv",
    "build/mfd_top_eco1/src/rtl/sync_bit.sv",
    "build/mfd_top_eco1/src/rtl/top_bist.sv",
    "build/mfd_top_eco1/src/rtl/top_seq.sv",
    "build/mfd_top_eco1/src/rtl/gen/twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "mfd_tb",
    "files": [
      "build/mfd_top_eco1/src/tb/mfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=framing",
      "+test=resets",
      "+test=mbist_conflict",
      "+test=replica_conflict",
      "+test=refine_edges",
      "+test=fullscale",
      "+test=arrival",
      "+test=cand_full",
      "+test=backpressure",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "mfd_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mfd_top/config.mk",
    "sdc": [
      "flow/sdc/mfd_top.func.sdc"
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
