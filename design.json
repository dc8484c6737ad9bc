{
  "top": "expander",
  "files": [
    "rtl/cordic_pkg.sv",
    "rtl/expander_pkg.sv",
    "rtl/arc_setup.sv",
    "rtl/arc_unit.sv",
    "rtl/clock_gate.sv",
    "rtl/control_delay.sv",
    "rtl/cordic_lane.sv",
    "rtl/delay_line.sv",
    "rtl/fp_add.sv",
    "rtl/fp_div.sv",
    "rtl/fp_div_folded.sv",
    "rtl/fp_from_int.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_rsqrt.sv",
    "rtl/fp_rsqrt_seed.sv",
    "rtl/fp_to_grid.sv",
    "rtl/join_unit.sv",
    "rtl/newton_factor.sv",
    "rtl/output_packer.sv",
    "rtl/point_buffer.sv",
    "rtl/record_reader.sv",
    "rtl/reg_block.sv",
    "rtl/reset_sync.sv",
    "rtl/segment_unit.sv",
    "rtl/side_buffer.sv",
    "rtl/sync_2ff.sv",
    "rtl/vertex_issue.sv",
    "rtl/expander.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "expander_tb",
    "files": [
      "tb/expander_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_paths",
      "+test=joins",
      "+test=arcs",
      "+test=framing",
      "+test=records",
      "+test=backpressure +seed=3",
      "+test=registers",
      "+test=core_reset +seed=5",
      "+test=cfg_reset +seed=7",
      "+test=both_resets +seed=11",
      "+test=test_mode +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/expander_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/expander_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_path_cycles_per_kvertex",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dedicated Processor for Data Processing in Floating Point Format",
      "Design of Floating-Point Arithmetic Operators using FPGAs",
      "Floating-point arithmetic unit for dynamically self-reconfigurable systems on Spartan-3 based on MicroBlaze"
    ]
  }
}
