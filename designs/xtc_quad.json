{
  "top": "xtc_quad",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/xtc_clock_gate.sv",
    "rtl/xtc_quad.sv",
    "rtl/xtc_quad_address.sv",
    "rtl/xtc_quad_channel.sv",
    "rtl/xtc_quad_config.sv",
    "rtl/xtc_quad_correct.sv",
    "rtl/xtc_quad_csa.sv",
    "rtl/xtc_quad_reorder.sv",
    "rtl/xtc_quad_sum_tree.sv",
    "rtl/xtc_quad_term.sv",
    "rtl/xtc_quad_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_vec",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_vec_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "rtl/xtc_ahb_slave.sv",
      "rtl/xtc_config_engine.sv",
      "rtl/xtc_crossbar.sv",
      "rtl/xtc_crossbar_select.sv",
      "rtl/xtc_input_reg.sv",
      "rtl/xtc_output_reg.sv",
      "rtl/xtc_sync.sv",
      "rtl/xtc_table_port.sv",
      "rtl/xtc_table_ram.sv",
      "rtl/xtc_top.sv",
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random",
      "+test=ahb +seed=1",
      "+test=reset_vec +seed=2",
      "+test=reset_fab +seed=3",
      "+test=reset_both +seed=4",
      "+test=reset_table +seed=5",
      "+test=test_mode +seed=6",
      "+test=reset_vec +seed=7",
      "+test=reset_both +seed=8",
      "+test=ahb +seed=9"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_quad0"
  },
  "spec": "doc/specification.rst",
  "model": "model/xtc_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xtc_quad_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Digital Controller Chip Set for Isolated DC Power Supplies"
    ]
  }
}
