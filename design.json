{
  "top": "solofra_isu",
  "files": [
    "rtl/isu_ahb_slave.sv",
    "rtl/isu_clock_gate.sv",
    "rtl/isu_clock_mux.sv",
    "rtl/isu_clock_test.sv",
    "rtl/isu_control.sv",
    "rtl/isu_counters.sv",
    "rtl/isu_detect.sv",
    "rtl/isu_dispatch.sv",
    "rtl/isu_ibuf.sv",
    "rtl/isu_operand.sv",
    "rtl/isu_reset_sync.sv",
    "rtl/isu_scalar_result.sv",
    "rtl/isu_scoreboard.sv",
    "rtl/isu_select.sv",
    "rtl/isu_sram_1r1w_128x64.sv",
    "rtl/isu_sram_1rw_128x64.sv",
    "rtl/isu_sync.sv",
    "rtl/isu_tag_table.sv",
    "rtl/isu_window.sv",
    "rtl/solofra_isu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "isu_tb",
    "files": [
      "tb/isu_tb_pkg.sv",
      "tb/isu_tb_ahb.sv",
      "tb/isu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=scalar_stream",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=conflict",
      "+test=steering",
      "+test=detect",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_length",
      "+test=shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/isu_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
