{
  "top": "bru",
  "files": [
    "build/eco1/src/rtl/bru_pkg.sv",
    "build/eco1/src/rtl/bru.sv",
    "build/eco1/src/rtl/bru_aging.sv",
    "build/eco1/src/rtl/bru_aligner.sv",
    "build/eco1/src/rtl/bru_apb.sv",
    "build/eco1/src/rtl/bru_bank.sv",
    "build/eco1/src/rtl/bru_cell_mgr.sv",
    "build/eco1/src/rtl/bru_clock_gate.sv",
    "build/eco1/src/rtl/bru_complete.sv",
    "build/eco1/src/rtl/bru_completion_queue.sv",
    "build/eco1/src/rtl/bru_crc32.sv",
    "build/eco1/src/rtl/bru_ctx_pipe.sv",
    "build/eco1/src/rtl/bru_datapath.sv",
    "build/eco1/src/rtl/bru_decoder512.sv",
    "build/eco1/src/rtl/bru_dsc_rings.sv",
    "build/eco1/src/rtl/bru_egress.sv",
    "build/eco1/src/rtl/bru_ingress.sv",
    "build/eco1/src/rtl/bru_label.sv",
    "build/eco1/src/rtl/bru_output_stage.sv",
    "build/eco1/src/rtl/bru_parser.sv",
    "build/eco1/src/rtl/bru_regs.sv",
    "build/eco1/src/rtl/bru_reset_sync.sv",
    "build/eco1/src/rtl/bru_reset_sync_core.sv",
    "build/eco1/src/rtl/bru_sram_2p_512x32.sv",
    "build/eco1/src/rtl/bru_sram_512x32.sv",
    "build/eco1/src/rtl/bru_sram_512x64.sv",
    "build/eco1/src/rtl/bru_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.6956,
      "target_ns": 8.6956
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bru_tb",
    "files": [
      "build/eco1/src/tb/bru_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frag_rate",
      "+test=latency",
      "+test=formats",
      "+test=errors",
      "+test=store_full",
      "+test=rings",
      "+test=aging",
      "+test=labels",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=bank_collision"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/bru_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bru_func.sdc",
      "constraints/bru_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
