{
  "top": "rcb_bank",
  "files": [
    "build/sram256/src/rtl/rcb_pkg.sv",
    "build/sram256/src/rtl/common/rcb_clock_gate.sv",
    "build/sram256/src/rtl/common/rcb_ram_seg.sv",
    "build/sram256/src/rtl/common/rcb_ram_sum_pair.sv",
    "build/sram256/src/rtl/common/rcb_sync.sv",
    "build/sram256/src/rtl/bank/rcb_bank.sv",
    "build/sram256/src/rtl/bank/rcb_bank_ctrl.sv",
    "build/sram256/src/rtl/bank/rcb_combine.sv",
    "build/sram256/src/rtl/bank/rcb_dec_prefetch.sv",
    "build/sram256/src/rtl/bank/rcb_drain_read.sv",
    "build/sram256/src/rtl/bank/rcb_est_drive.sv",
    "build/sram256/src/rtl/bank/rcb_est_loop.sv",
    "build/sram256/src/rtl/bank/rcb_est_product.sv",
    "build/sram256/src/rtl/bank/rcb_est_square.sv",
    "build/sram256/src/rtl/bank/rcb_estimate.sv",
    "build/sram256/src/rtl/bank/rcb_inv_multiplier.sv",
    "build/sram256/src/rtl/bank/rcb_invert.sv",
    "build/sram256/src/rtl/bank/rcb_record_port.sv",
    "build/sram256/src/rtl/bank/rcb_seg_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/sram256/src/tb/bank/rcb_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/sram256/src/tests/bank"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=lines",
      "+case=hostile",
      "+case=hostile +seed=2",
      "+case=aborts",
      "+case=aborts +seed=3",
      "+case=resets",
      "+case=resets +seed=4",
      "+case=saturate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/sram256/src/model/rcb_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x256"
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
