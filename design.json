{
  "top": "banksia_rop",
  "files": [
    "rtl/banksia_pkg.sv",
    "rtl/banksia_blend_factor.sv",
    "rtl/banksia_blend_lane.sv",
    "rtl/banksia_carry_save_level.sv",
    "rtl/banksia_clock_gate.sv",
    "rtl/banksia_command_control.sv",
    "rtl/banksia_converter.sv",
    "rtl/banksia_crossing.sv",
    "rtl/banksia_divide_255.sv",
    "rtl/banksia_hazard_tracker.sv",
    "rtl/banksia_input_queue.sv",
    "rtl/banksia_input_stage.sv",
    "rtl/banksia_issue_unit.sv",
    "rtl/banksia_l2_engine.sv",
    "rtl/banksia_metadata.sv",
    "rtl/banksia_product_sum.sv",
    "rtl/banksia_regfile.sv",
    "rtl/banksia_reset_sync.sv",
    "rtl/banksia_rop.sv",
    "rtl/banksia_sram_128x64.sv",
    "rtl/banksia_sram_64x64.sv",
    "rtl/banksia_sync.sv",
    "rtl/banksia_tile_buffer.sv",
    "rtl/banksia_tile_directory.sv",
    "rtl/banksia_unorm8_align.sv",
    "rtl/banksia_write_back.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "banksia_rop_tb",
    "files": [
      "tb/banksia_tb_pkg.sv",
      "tb/banksia_ahb_master.sv",
      "tb/banksia_l2_slice.sv",
      "tb/banksia_rop_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/blend_cases.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=blend_vectors",
      "+test=hazard",
      "+test=tiles",
      "+test=clear",
      "+test=commands",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/banksia_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
