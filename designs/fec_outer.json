{
  "top": "fec_outer",
  "files": [
    "rtl/fec_gf12_pkg.sv",
    "rtl/fec_outer.sv",
    "rtl/fec_outer_syndrome.sv",
    "rtl/fec_outer_bm.sv",
    "rtl/fec_outer_chien.sv",
    "rtl/fec_outer_roots.sv",
    "rtl/fec_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9298,
      "target_ns": 0.9298
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fec_top_tb",
    "files": [
      "rtl/fec_gf11_pkg.sv",
      "rtl/fec_crossbar.sv",
      "rtl/fec_flip_return.sv",
      "rtl/fec_funnel.sv",
      "rtl/fec_inner_bm.sv",
      "rtl/fec_inner_chien.sv",
      "rtl/fec_inner_corrector.sv",
      "rtl/fec_inner_syndrome.sv",
      "rtl/fec_line_reset.sv",
      "rtl/fec_regfile.sv",
      "rtl/fec_rx_framer.sv",
      "rtl/fec_scheduler.sv",
      "rtl/fec_slice.sv",
      "rtl/fec_slice_flip_queue.sv",
      "rtl/fec_slice_router.sv",
      "rtl/fec_slice_stats.sv",
      "rtl/fec_sram.sv",
      "rtl/fec_stat.sv",
      "rtl/fec_top.sv",
      "rtl/fec_tx_framer.sv",
      "rtl/fec_xb_reader.sv",
      "tb/fec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=three_iter",
      "+test=few_roots",
      "+test=every_block",
      "+test=bit2047",
      "+test=counters",
      "+test=sof_phase",
      "+test=short_frames",
      "+test=spacing",
      "+test=gaps",
      "+test=resets",
      "+test=irq"
    ],
    "instance": "dut.u_outer"
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fec_outer/config.mk",
    "sdc": [
      "constraints/fec_outer.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
