{
  "top": "xtc_quad",
  "files": [
    "build/eco1/src/rtl/xtc_pkg.sv",
    "build/eco1/src/rtl/xtc_clock_gate.sv",
    "build/eco1/src/rtl/xtc_quad.sv",
    "build/eco1/src/rtl/xtc_quad_address.sv",
    "build/eco1/src/rtl/xtc_quad_channel.sv",
    "build/eco1/src/rtl/xtc_quad_config.sv",
    "build/eco1/src/rtl/xtc_quad_correct.sv",
    "build/eco1/src/rtl/xtc_quad_csa.sv",
    "build/eco1/src/rtl/xtc_quad_reorder.sv",
    "build/eco1/src/rtl/xtc_quad_sum_tree.sv",
    "build/eco1/src/rtl/xtc_quad_term.sv",
    "build/eco1/src/rtl/xtc_quad_window.sv"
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
      "build/eco1/src/rtl/xtc_ahb_slave.sv",
      "build/eco1/src/rtl/xtc_config_engine.sv",
      "build/eco1/src/rtl/xtc_crossbar.sv",
      "build/eco1/src/rtl/xtc_crossbar_select.sv",
      "build/eco1/src/rtl/xtc_input_reg.sv",
      "build/eco1/src/rtl/xtc_output_reg.sv",
      "build/eco1/src/rtl/xtc_sync.sv",
      "build/eco1/src/rtl/xtc_table_port.sv",
      "build/eco1/src/rtl/xtc_table_ram.sv",
      "build/eco1/src/rtl/xtc_top.sv",
      "build/eco1/src/tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases/",
      "+test=directed +cases=build/eco1/src/tests/cases/",
      "+test=random +cases=build/eco1/src/tests/cases/",
      "+test=ahb +seed=1 +cases=build/eco1/src/tests/cases/",
      "+test=reset_vec +seed=2 +cases=build/eco1/src/tests/cases/",
      "+test=reset_fab +seed=3 +cases=build/eco1/src/tests/cases/",
      "+test=reset_both +seed=4 +cases=build/eco1/src/tests/cases/",
      "+test=reset_table +seed=5 +cases=build/eco1/src/tests/cases/",
      "+test=test_mode +seed=6 +cases=build/eco1/src/tests/cases/",
      "+test=reset_vec +seed=7 +cases=build/eco1/src/tests/cases/",
      "+test=reset_both +seed=8 +cases=build/eco1/src/tests/cases/",
      "+test=ahb +seed=9 +cases=build/eco1/src/tests/cases/"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_quad0"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/xtc_model.py",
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
