{
  "top": "hdr_engine",
  "files": [
    "rtl/hdr_pkg.sv",
    "rtl/pose_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/apb_regs.sv",
    "rtl/bilinear.sv",
    "rtl/carry_save_adder.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/frame_ctrl.sv",
    "rtl/gain_multiplier.sv",
    "rtl/merge_divider.sv",
    "rtl/output_fifo.sv",
    "rtl/weight_smoother.sv",
    "rtl/weight_table.sv",
    "rtl/weighted_sum.sv",
    "rtl/merge.sv",
    "rtl/pose_multiplier.sv",
    "rtl/pose_rom.sv",
    "rtl/sram_track.sv",
    "rtl/pose_unit.sv",
    "rtl/recip_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/strip_buffer.sv",
    "rtl/stripe_writer.sv",
    "rtl/warp_multiplier.sv",
    "rtl/warp_stepper.sv",
    "rtl/warp_gen.sv",
    "rtl/hdr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.926,
      "target_ns": 0.926
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hdr_engine_tb",
    "files": [
      "tb/hdr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=align +case=align",
      "+test=backpressure +case=backpressure",
      "+test=frames2 +case=frames2",
      "+test=apb +case=apb",
      "+test=reset_core +case=reset_core",
      "+test=reset_apb +case=reset_apb",
      "+test=reset_both +case=reset_both",
      "+test=edges +case=edges",
      "+test=ring +case=ring",
      "+test=zero_weight +case=zero_weight",
      "+test=knot +case=knot"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hdr_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tests/models/fakeram_256x128.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "tests/models/fakeram7_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/hdr_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementación de Filtros FIR sobre FPGA (INTI, 2013)"
    ]
  }
}
