{
  "top": "rcb_bank",
  "files": [
    "build/protocol/src/rtl/rcb_pkg.sv",
    "build/protocol/src/rtl/common/rcb_clock_gate.sv",
    "build/protocol/src/rtl/common/rcb_ram_seg.sv",
    "build/protocol/src/rtl/common/rcb_ram_sum.sv",
    "build/protocol/src/rtl/common/rcb_sync.sv",
    "build/protocol/src/rtl/bank/rcb_bank.sv",
    "build/protocol/src/rtl/bank/rcb_bank_ctrl.sv",
    "build/protocol/src/rtl/bank/rcb_combine.sv",
    "build/protocol/src/rtl/bank/rcb_dec_prefetch.sv",
    "build/protocol/src/rtl/bank/rcb_drain_read.sv",
    "build/protocol/src/rtl/bank/rcb_est_drive.sv",
    "build/protocol/src/rtl/bank/rcb_est_loop.sv",
    "build/protocol/src/rtl/bank/rcb_est_product.sv",
    "build/protocol/src/rtl/bank/rcb_est_square.sv",
    "build/protocol/src/rtl/bank/rcb_estimate.sv",
    "build/protocol/src/rtl/bank/rcb_inv_multiplier.sv",
    "build/protocol/src/rtl/bank/rcb_invert.sv",
    "build/protocol/src/rtl/bank/rcb_record_port.sv",
    "build/protocol/src/rtl/bank/rcb_seg_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rcb_bank_tb",
    "files": [
      "tb/bank/rcb_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/bank"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=lines +period_ns=1.0",
      "+case=hostile +period_ns=1.0",
      "+case=hostile +seed=2 +period_ns=1.0",
      "+case=aborts +period_ns=1.0",
      "+case=aborts +seed=3 +period_ns=1.0",
      "+case=resets +period_ns=1.0",
      "+case=resets +seed=4 +period_ns=1.0",
      "+case=saturate +period_ns=1.0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rcb_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rcb_bank.func.sdc"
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
