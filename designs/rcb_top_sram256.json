{
  "top": "rcb_top",
  "files": [
    "build/sram256/src/rtl/rcb_pkg.sv",
    "build/sram256/src/rtl/common/rcb_clock_gate.sv",
    "build/sram256/src/rtl/common/rcb_ram_dec.sv",
    "build/sram256/src/rtl/common/rcb_ram_rec.sv",
    "build/sram256/src/rtl/common/rcb_ram_seg.sv",
    "build/sram256/src/rtl/common/rcb_ram_sum_pair.sv",
    "build/sram256/src/rtl/common/rcb_reset_sync.sv",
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
    "build/sram256/src/rtl/bank/rcb_seg_buffer.sv",
    "build/sram256/src/rtl/top/rcb_ahb_core.sv",
    "build/sram256/src/rtl/top/rcb_ahb_front.sv",
    "build/sram256/src/rtl/top/rcb_dec_mem.sv",
    "build/sram256/src/rtl/top/rcb_drain_seq.sv",
    "build/sram256/src/rtl/top/rcb_floor_count.sv",
    "build/sram256/src/rtl/top/rcb_host.sv",
    "build/sram256/src/rtl/top/rcb_ldpc_station.sv",
    "build/sram256/src/rtl/top/rcb_norm.sv",
    "build/sram256/src/rtl/top/rcb_rec_mem.sv",
    "build/sram256/src/rtl/top/rcb_regs.sv",
    "build/sram256/src/rtl/top/rcb_return_mux.sv",
    "build/sram256/src/rtl/top/rcb_top.sv",
    "build/sram256/src/rtl/top/rcb_window.sv",
    "build/sram256/src/rtl/top/rcb_write_bus.sv"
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
      "build/sram256/src/tb/rcb_tb.sv"
    ],
    "inc": [
      "build/sram256/src/tb"
    ],
    "data": [
      "build/sram256/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/sram256/src/tests/cases",
      "+test=quiet +cases=build/sram256/src/tests/cases",
      "+test=sectors +cases=build/sram256/src/tests/cases",
      "+test=abort +cases=build/sram256/src/tests/cases",
      "+test=refusals +cases=build/sram256/src/tests/cases",
      "+test=segments4 +cases=build/sram256/src/tests/cases",
      "+test=erasure +cases=build/sram256/src/tests/cases",
      "+test=resets +cases=build/sram256/src/tests/cases",
      "+test=resets +hclk_ns=3.3 +hclk_phase_ns=1.7 +seed=2 +cases=build/sram256/src/tests/cases",
      "+test=crossing +hclk_ns=2.437 +hclk_phase_ns=0.31 +cases=build/sram256/src/tests/cases",
      "+test=crossing +hclk_ns=2.5 +hclk_phase_ns=1.05 +seed=3 +cases=build/sram256/src/tests/cases",
      "+test=ldpc +cases=build/sram256/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/sram256/src/model/rcb_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x256",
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
