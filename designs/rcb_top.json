{
  "top": "rcb_top",
  "files": [
    "build/protocol/src/rtl/rcb_pkg.sv",
    "build/protocol/src/rtl/common/rcb_clock_gate.sv",
    "build/protocol/src/rtl/common/rcb_ram_dec.sv",
    "build/protocol/src/rtl/common/rcb_ram_rec.sv",
    "build/protocol/src/rtl/common/rcb_ram_seg.sv",
    "build/protocol/src/rtl/common/rcb_ram_sum.sv",
    "build/protocol/src/rtl/common/rcb_reset_sync.sv",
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
    "build/protocol/src/rtl/bank/rcb_seg_buffer.sv",
    "build/protocol/src/rtl/top/rcb_ahb_core.sv",
    "build/protocol/src/rtl/top/rcb_ahb_front.sv",
    "build/protocol/src/rtl/top/rcb_dec_mem.sv",
    "build/protocol/src/rtl/top/rcb_drain_seq.sv",
    "build/protocol/src/rtl/top/rcb_host.sv",
    "build/protocol/src/rtl/top/rcb_ldpc_station.sv",
    "build/protocol/src/rtl/top/rcb_norm.sv",
    "build/protocol/src/rtl/top/rcb_rec_mem.sv",
    "build/protocol/src/rtl/top/rcb_regs.sv",
    "build/protocol/src/rtl/top/rcb_return_mux.sv",
    "build/protocol/src/rtl/top/rcb_top.sv",
    "build/protocol/src/rtl/top/rcb_window.sv",
    "build/protocol/src/rtl/top/rcb_write_bus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "tb/rcb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quiet",
      "+test=sectors",
      "+test=abort",
      "+test=refusals",
      "+test=segments4",
      "+test=erasure",
      "+test=resets",
      "+test=resets +hclk_ns=3.3 +hclk_phase_ns=1.7 +seed=2",
      "+test=crossing +hclk_ns=2.437 +hclk_phase_ns=0.31",
      "+test=crossing +hclk_ns=2.5 +hclk_phase_ns=1.05 +seed=3",
      "+test=ldpc"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rcb_model.py",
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
