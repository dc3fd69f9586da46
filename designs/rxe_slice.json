{
  "top": "rxe_slice",
  "files": [
    "rtl/rxe_pkg.sv",
    "rtl/rxe_slice_pkg.sv",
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
    "sync": true
  },
  "bench": {
    "top": "rxe_slice_tb",
    "files": [
      "tb/rxe_tb_payload.sv",
      "tb/rxe_tb_context.sv",
      "tb/rxe_tb_merge.sv",
      "tb/rxe_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=formats",
      "+test=checks",
      "+test=invalid",
      "+test=b2b",
      "+test=pages",
      "+test=hold",
      "+test=ctx_slow",
      "+test=reset",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxe_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
