{
  "top": "rxe_top",
  "files": [
    "rtl/rxe_pkg.sv",
    "rtl/rxe_slice_pkg.sv",
    "rtl/rxe_top.sv",
    "rtl/rxe_clkrst.sv",
    "rtl/rxe_sync.sv",
    "rtl/rxe_clock_gate.sv",
    "rtl/rxe_regs.sv",
    "rtl/rxe_ctx.sv",
    "rtl/rxe_arbiter.sv",
    "rtl/rxe_sram_context.sv",
    "rtl/rxe_pfl.sv",
    "rtl/rxe_sram_frames.sv",
    "rtl/rxe_merge.sv",
    "rtl/rxe_skid.sv",
    "rtl/rxe_late_select.sv",
    "rtl/rxe_cpl.sv",
    "rtl/rxe_done.sv",
    "rtl/rxe_ready_gate.sv",
    "rtl/rxe_slice.sv",
    "rtl/rxe_parser.sv",
    "rtl/rxe_position.sv",
    "rtl/rxe_connstate.sv",
    "rtl/rxe_sram_carry.sv",
    "rtl/rxe_sram_state.sv",
    "rtl/rxe_aligner.sv",
    "rtl/rxe_guard.sv",
    "rtl/rxe_crc16.sv",
    "rtl/rxe_tagcheck.sv",
    "rtl/rxe_compactor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dma_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxe_top_tb",
    "files": [
      "tb/rxe_tb_payload.sv",
      "tb/rxe_tb_host.sv",
      "tb/rxe_tb_lite.sv",
      "tb/rxe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=checks",
      "+test=invalid",
      "+test=b2b",
      "+test=pages",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=random",
      "+test=write_error"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "rxe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
