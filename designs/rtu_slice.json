{
  "top": "rtu_slice",
  "files": [
    "rtl/rtu_slice.v",
    "rtl/rtu_tester.v",
    "rtl/rtu_tester_seq.v",
    "rtl/rtu_slice_queue.v",
    "rtl/rtu_queue_ram.v",
    "rtl/rtu_result_buf.v",
    "rtl/rtu_fma.v",
    "rtl/rtu_fadd.v",
    "rtl/rtu_lzc.v",
    "rtl/rtu_fp_result.v",
    "rtl/rtu_rcp_seed.v",
    "rtl/rtu_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtu_slice_tb",
    "files": [
      "tb/rtu_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice_slice_in.hex",
      "tests/cases/slice_slice_out.hex",
      "tests/cases/batch16_slice_in.hex",
      "tests/cases/batch16_slice_out.hex",
      "tests/cases/marked_slice_in.hex",
      "tests/cases/marked_slice_out.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 1,
    "plusargs": [
      "+test=stream +seed=1",
      "+test=stream +seed=2",
      "+test=reset +seed=3",
      "+test=rate +seed=4",
      "+test=marked"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/unit.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_slice/config.mk",
    "sdc": [
      "constraints/rtu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_results_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
