{
  "top": "ifu_top",
  "files": [
    "build/trial/ifu_top/src/rtl/ifu_pkg.sv",
    "build/trial/ifu_top/src/rtl/ifu_clock_gate.sv",
    "build/trial/ifu_top/src/rtl/ifu_revision_bit.sv",
    "build/trial/ifu_top/src/rtl/ifu_sram_256x64.sv",
    "build/trial/ifu_top/src/rtl/ifu_sram_256x32.sv",
    "build/trial/ifu_top/src/rtl/ifu_sram_128x64.sv",
    "build/trial/ifu_top/src/rtl/ifu_bank.sv",
    "build/trial/ifu_top/src/rtl/ifu_decoder.sv",
    "build/trial/ifu_top/src/rtl/ifu_column.sv",
    "build/trial/ifu_top/src/rtl/ifu_slice.sv",
    "build/trial/ifu_top/src/rtl/ifu_dispatch_window.sv",
    "build/trial/ifu_top/src/rtl/ifu_dispatch_select.sv",
    "build/trial/ifu_top/src/rtl/ifu_dispatch_route.sv",
    "build/trial/ifu_top/src/rtl/ifu_dispatch.sv",
    "build/trial/ifu_top/src/rtl/ifu_fetch_ctrl.sv",
    "build/trial/ifu_top/src/rtl/ifu_tag_array.sv",
    "build/trial/ifu_top/src/rtl/ifu_tag_compare.sv",
    "build/trial/ifu_top/src/rtl/ifu_miss_ctrl.sv",
    "build/trial/ifu_top/src/rtl/ifu_refill.sv",
    "build/trial/ifu_top/src/rtl/ifu_axi_regs.sv",
    "build/trial/ifu_top/src/rtl/ifu_counters.sv",
    "build/trial/ifu_top/src/rtl/ifu_axi_clock.sv",
    "build/trial/ifu_top/src/rtl/ifu_top.sv"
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
      "build/trial/ifu_top/src/tb/macros/ICGx1_ASAP7_75t_L.v",
      "build/trial/ifu_top/src/tb/macros/TIEHIx1_ASAP7_75t_L.v",
      "build/trial/ifu_top/src/tb/macros/TIELOx1_ASAP7_75t_L.v",
      "build/trial/ifu_top/src/tb/ifu_tb_pkg.sv",
      "build/trial/ifu_top/src/tb/ifu_tb_l2.sv",
      "build/trial/ifu_top/src/tb/ifu_tb_credit.sv",
      "build/trial/ifu_top/src/tb/ifu_tb_scoreboard.sv",
      "build/trial/ifu_top/src/tb/ifu_tb_axi.sv",
      "build/trial/ifu_top/src/tb/ifu_tb.sv"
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
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/trial/ifu_top/src/model/ifu_model",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "build/trial/ifu_top/src/tb/macros/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_256x32",
      "model": "build/trial/ifu_top/src/tb/macros/fakeram7_256x32.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "build/trial/ifu_top/src/tb/macros/fakeram7_128x64.v"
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
