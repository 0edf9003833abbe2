{
  "top": "rcb_bank",
  "files": [
    "rtl/rcb_pkg.sv",
    "rtl/common/rcb_clock_gate.sv",
    "rtl/common/rcb_ram_seg.sv",
    "rtl/common/rcb_ram_sum.sv",
    "rtl/common/rcb_sync.sv",
    "rtl/bank/rcb_bank.sv",
    "rtl/bank/rcb_bank_ctrl.sv",
    "rtl/bank/rcb_combine.sv",
    "rtl/bank/rcb_dec_prefetch.sv",
    "rtl/bank/rcb_drain_read.sv",
    "rtl/bank/rcb_est_drive.sv",
    "rtl/bank/rcb_est_loop.sv",
    "rtl/bank/rcb_est_product.sv",
    "rtl/bank/rcb_est_square.sv",
    "rtl/bank/rcb_estimate.sv",
    "rtl/bank/rcb_inv_multiplier.sv",
    "rtl/bank/rcb_invert.sv",
    "rtl/bank/rcb_record_port.sv",
    "rtl/bank/rcb_seg_buffer.sv"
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
    "top": "rcb_tb",
    "files": [
      "rtl/common/rcb_ram_dec.sv",
      "rtl/common/rcb_ram_rec.sv",
      "rtl/common/rcb_reset_sync.sv",
      "sim/models/fakeram7_2048x39.sv",
      "sim/models/fakeram_256x64.sv",
      "rtl/top/rcb_ahb_core.sv",
      "rtl/top/rcb_ahb_front.sv",
      "rtl/top/rcb_dec_mem.sv",
      "rtl/top/rcb_drain_seq.sv",
      "rtl/top/rcb_host.sv",
      "rtl/top/rcb_ldpc_station.sv",
      "rtl/top/rcb_norm.sv",
      "rtl/top/rcb_rec_mem.sv",
      "rtl/top/rcb_regs.sv",
      "rtl/top/rcb_return_mux.sv",
      "rtl/top/rcb_top.sv",
      "rtl/top/rcb_window.sv",
      "rtl/top/rcb_write_bus.sv",
      "tb/rcb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
