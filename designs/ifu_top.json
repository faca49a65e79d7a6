{
  "top": "ifu_top",
  "files": [
    "rtl/ifu_pkg.sv",
    "rtl/ifu_clock_gate.sv",
    "rtl/ifu_revision_bit.sv",
    "rtl/ifu_sram_256x64.sv",
    "rtl/ifu_sram_256x32.sv",
    "rtl/ifu_sram_128x64.sv",
    "rtl/ifu_bank.sv",
    "rtl/ifu_decoder.sv",
    "rtl/ifu_column.sv",
    "rtl/ifu_slice.sv",
    "rtl/ifu_dispatch_window.sv",
    "rtl/ifu_dispatch_select.sv",
    "rtl/ifu_dispatch_route.sv",
    "rtl/ifu_dispatch.sv",
    "rtl/ifu_fetch_ctrl.sv",
    "rtl/ifu_tag_array.sv",
    "rtl/ifu_tag_compare.sv",
    "rtl/ifu_miss_ctrl.sv",
    "rtl/ifu_refill.sv",
    "rtl/ifu_axi_regs.sv",
    "rtl/ifu_counters.sv",
    "rtl/ifu_axi_clock.sv",
    "rtl/ifu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ifu_tb",
    "files": [
      "tb/macros/ICGx1_ASAP7_75t_L.v",
      "tb/macros/TIEHIx1_ASAP7_75t_L.v",
      "tb/macros/TIELOx1_ASAP7_75t_L.v",
      "tb/ifu_tb_pkg.sv",
      "tb/ifu_tb_l2.sv",
      "tb/ifu_tb_credit.sv",
      "tb/ifu_tb_scoreboard.sv",
      "tb/ifu_tb_axi.sv",
      "tb/ifu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=redirect",
      "+test=fill",
      "+test=miss",
      "+test=parity",
      "+test=axi",
      "+test=reset",
      "+test=credit",
      "+test=decode",
      "+test=meet",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ifu_model",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/macros/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_256x32",
      "model": "tb/macros/fakeram7_256x32.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "tb/macros/fakeram7_128x64.v"
    },
    {
      "name": "ifu_slice"
    },
    {
      "name": "ifu_dispatch"
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}