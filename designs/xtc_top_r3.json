{
  "top": "xtc_top",
  "files": [
    "build/r3/src/rtl/xtc_pkg.sv",
    "build/r3/src/rtl/xtc_ahb_slave.sv",
    "build/r3/src/rtl/xtc_clock_gate.sv",
    "build/r3/src/rtl/xtc_config_engine.sv",
    "build/r3/src/rtl/xtc_crossbar.sv",
    "build/r3/src/rtl/xtc_crossbar_select.sv",
    "build/r3/src/rtl/xtc_input_reg.sv",
    "build/r3/src/rtl/xtc_output_reg.sv",
    "build/r3/src/rtl/xtc_quad.sv",
    "build/r3/src/rtl/xtc_quad_address.sv",
    "build/r3/src/rtl/xtc_quad_channel.sv",
    "build/r3/src/rtl/xtc_quad_config.sv",
    "build/r3/src/rtl/xtc_quad_correct.sv",
    "build/r3/src/rtl/xtc_quad_csa.sv",
    "build/r3/src/rtl/xtc_quad_reorder.sv",
    "build/r3/src/rtl/xtc_quad_sum_tree.sv",
    "build/r3/src/rtl/xtc_quad_term.sv",
    "build/r3/src/rtl/xtc_quad_window.sv",
    "build/r3/src/rtl/xtc_sync.sv",
    "build/r3/src/rtl/xtc_table_port.sv",
    "build/r3/src/rtl/xtc_table_ram.sv",
    "build/r3/src/rtl/xtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_vec",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_vec_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "build/r3/src/tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r3/src/tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/r3/src/tests/cases/ +pair_gap=15",
      "+test=directed +cases=build/r3/src/tests/cases/ +pair_gap=15",
      "+test=random +cases=build/r3/src/tests/cases/ +pair_gap=15",
      "+test=ahb +seed=1 +cases=build/r3/src/tests/cases/ +pair_gap=15",
      "+test=reset_vec +seed=2 +cases=build/r3/src/tests/cases/ +pair_gap=15",
      "+test=reset_fab +seed=3 +cases=build/r3/src/tests/cases/ +pair_gap=15",
      "+test=reset_both +seed=4 +cases=build/r3/src/tests/cases/ +pair_gap=15",
      "+test=reset_table +seed=5 +cases=build/r3/src/tests/cases/ +pair_gap=15",
      "+test=test_mode +seed=6 +cases=build/r3/src/tests/cases/ +pair_gap=15",
      "+test=reset_vec +seed=7 +cases=build/r3/src/tests/cases/ +pair_gap=15",
      "+test=reset_both +seed=8 +cases=build/r3/src/tests/cases/ +pair_gap=15",
      "+test=ahb +seed=9 +cases=build/r3/src/tests/cases/ +pair_gap=15"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/r3/src/model/xtc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "xtc_quad"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xtc_top_r3_func.sdc"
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
