{
  "top": "rufiji_rtu",
  "files": [
    "rtl/rtu_allocator.v",
    "rtl/rtu_clock_gate.v",
    "rtl/rtu_closest_hit.v",
    "rtl/rtu_completion.v",
    "rtl/rtu_crossbar.v",
    "rtl/rtu_fadd.v",
    "rtl/rtu_lzc.v",
    "rtl/rtu_fp_result.v",
    "rtl/rtu_fma.v",
    "rtl/rtu_link_in.v",
    "rtl/rtu_out_regs.v",
    "rtl/rtu_packer.v",
    "rtl/rtu_queue_ram.v",
    "rtl/rtu_rcp_seed.v",
    "rtl/rtu_reg_port.v",
    "rtl/rtu_regs.v",
    "rtl/rtu_result_buf.v",
    "rtl/rtu_result_fifo.v",
    "rtl/rtu_slice.v",
    "rtl/rtu_slice_queue.v",
    "rtl/rtu_sync2.v",
    "rtl/rtu_tester.v",
    "rtl/rtu_tester_seq.v",
    "rtl/rufiji_rtu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rufiji_rtu_tb",
    "files": [
      "tb/rufiji_rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed_in.hex",
      "tests/cases/directed_rays.hex",
      "tests/cases/cancel_in.hex",
      "tests/cases/cancel_rays.hex",
      "tests/cases/random1_in.hex",
      "tests/cases/random1_rays.hex",
      "tests/cases/random2_in.hex",
      "tests/cases/random2_rays.hex",
      "tests/cases/burst_in.hex",
      "tests/cases/burst_rays.hex",
      "tests/cases/workload_in.hex",
      "tests/cases/workload_rays.hex",
      "tests/cases/batch16_in.hex",
      "tests/cases/batch16_rays.hex",
      "tests/cases/reset0_in.hex",
      "tests/cases/reset0_rays.hex",
      "tests/cases/reset1_in.hex",
      "tests/cases/reset1_rays.hex",
      "tests/cases/marked_in.hex",
      "tests/cases/marked_rays.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reg_sweep",
      "+test=registers",
      "+test=burst",
      "+test=batch16",
      "+test=workload",
      "+test=marked"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/unit.py",
  "macros": [
    "fakeram_256x128",
    "rtu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rufiji_rtu/config.mk",
    "sdc": [
      "constraints/rufiji_rtu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
