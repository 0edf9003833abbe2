{
  "top": "rcb_top",
  "files": [
    "build/abort/src/rtl/rcb_pkg.sv",
    "build/abort/src/rtl/common/rcb_clock_gate.sv",
    "build/abort/src/rtl/common/rcb_ram_dec.sv",
    "build/abort/src/rtl/common/rcb_ram_rec.sv",
    "build/abort/src/rtl/common/rcb_ram_seg.sv",
    "build/abort/src/rtl/common/rcb_ram_sum.sv",
    "build/abort/src/rtl/common/rcb_reset_sync.sv",
    "build/abort/src/rtl/common/rcb_sync.sv",
    "build/abort/src/rtl/bank/rcb_bank.sv",
    "build/abort/src/rtl/bank/rcb_bank_ctrl.sv",
    "build/abort/src/rtl/bank/rcb_combine.sv",
    "build/abort/src/rtl/bank/rcb_dec_prefetch.sv",
    "build/abort/src/rtl/bank/rcb_drain_read.sv",
    "build/abort/src/rtl/bank/rcb_est_drive.sv",
    "build/abort/src/rtl/bank/rcb_est_loop.sv",
    "build/abort/src/rtl/bank/rcb_est_product.sv",
    "build/abort/src/rtl/bank/rcb_est_square.sv",
    "build/abort/src/rtl/bank/rcb_estimate.sv",
    "build/abort/src/rtl/bank/rcb_inv_multiplier.sv",
    "build/abort/src/rtl/bank/rcb_invert.sv",
    "build/abort/src/rtl/bank/rcb_record_port.sv",
    "build/abort/src/rtl/bank/rcb_seg_buffer.sv",
    "build/abort/src/rtl/top/rcb_ahb_core.sv",
    "build/abort/src/rtl/top/rcb_ahb_front.sv",
    "build/abort/src/rtl/top/rcb_dec_mem.sv",
    "build/abort/src/rtl/top/rcb_drain_seq.sv",
    "build/abort/src/rtl/top/rcb_floor_count.sv",
    "build/abort/src/rtl/top/rcb_host.sv",
    "build/abort/src/rtl/top/rcb_ldpc_station.sv",
    "build/abort/src/rtl/top/rcb_norm.sv",
    "build/abort/src/rtl/top/rcb_rec_mem.sv",
    "build/abort/src/rtl/top/rcb_regs.sv",
    "build/abort/src/rtl/top/rcb_return_mux.sv",
    "build/abort/src/rtl/top/rcb_top.sv",
    "build/abort/src/rtl/top/rcb_window.sv",
    "build/abort/src/rtl/top/rcb_write_bus.sv"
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
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "rcb_tb",
    "files": [
      "build/abort/src/tb/rcb_tb.sv"
    ],
    "inc": [
      "build/abort/src/tb"
    ],
    "data": [
      "build/abort/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/abort/src/tests/cases +period_ns=1.0",
      "+test=quiet +cases=build/abort/src/tests/cases +period_ns=1.0",
      "+test=sectors +cases=build/abort/src/tests/cases +period_ns=1.0",
      "+test=abort +cases=build/abort/src/tests/cases +period_ns=1.0",
      "+test=refusals +cases=build/abort/src/tests/cases +period_ns=1.0",
      "+test=segments4 +cases=build/abort/src/tests/cases +period_ns=1.0",
      "+test=erasure +cases=build/abort/src/tests/cases +period_ns=1.0",
      "+test=resets +cases=build/abort/src/tests/cases +period_ns=1.0",
      "+test=resets +hclk_ns=3.3 +hclk_phase_ns=1.7 +seed=2 +cases=build/abort/src/tests/cases +period_ns=1.0",
      "+test=crossing +hclk_ns=2.437 +hclk_phase_ns=0.31 +cases=build/abort/src/tests/cases +period_ns=1.0",
      "+test=crossing +hclk_ns=2.5 +hclk_phase_ns=1.05 +seed=3 +cases=build/abort/src/tests/cases +period_ns=1.0",
      "+test=ldpc +cases=build/abort/src/tests/cases +period_ns=1.0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/abort/src/model/rcb_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "rcb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rcb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
