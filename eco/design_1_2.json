{
  "top": "ontinyent_sch",
  "files": [
    "build/eco_1_2/src/rtl/sch_pkg.sv",
    "build/eco_1_2/src/rtl/ontinyent_sch.sv",
    "build/eco_1_2/src/rtl/sch_bank_table.sv",
    "build/eco_1_2/src/rtl/sch_channel.sv",
    "build/eco_1_2/src/rtl/sch_clock_gate.sv",
    "build/eco_1_2/src/rtl/sch_csr.sv",
    "build/eco_1_2/src/rtl/sch_csr_port.sv",
    "build/eco_1_2/src/rtl/sch_intake.sv",
    "build/eco_1_2/src/rtl/sch_lane.sv",
    "build/eco_1_2/src/rtl/sch_pchan.sv",
    "build/eco_1_2/src/rtl/sch_picker.sv",
    "build/eco_1_2/src/rtl/sch_pim_seq.sv",
    "build/eco_1_2/src/rtl/sch_pim_window.sv",
    "build/eco_1_2/src/rtl/sch_queue.sv",
    "build/eco_1_2/src/rtl/sch_refresh.sv",
    "build/eco_1_2/src/rtl/sch_report.sv",
    "build/eco_1_2/src/rtl/sch_reset_sync.sv",
    "build/eco_1_2/src/rtl/sch_sram_128x64.sv",
    "build/eco_1_2/src/rtl/sch_sram_32x46.sv",
    "build/eco_1_2/src/rtl/sch_sync.sv",
    "build/eco_1_2/src/rtl/sch_timing_check.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "sch_tb",
    "files": [
      "build/eco_1_2/src/tb/sch_tb_pkg.sv",
      "build/eco_1_2/src/tb/sch_tb_request_driver.sv",
      "build/eco_1_2/src/tb/sch_tb_csr_driver.sv",
      "build/eco_1_2/src/tb/sch_tb_monitor.sv",
      "build/eco_1_2/src/tb/sch_tb_tests.sv",
      "build/eco_1_2/src/tb/sch_tb.sv"
    ],
    "inc": [
      "build/eco_1_2/src/tb"
    ],
    "data": [
      "build/eco_1_2/src/tb/cases.txt",
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle_activate +seed=1",
      "+test=random,timing_span +seed=1",
      "+test=random +seed=2",
      "+test=arbitration,order_span +seed=1",
      "+test=pim,queue_fill,descriptor_runs +seed=1",
      "+test=port_window,pim +seed=2",
      "+test=port_window,pim_queue +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=registers +seed=1",
      "+test=cases +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sch_reference.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_commands_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Verifying Tomasulo's algorithm by refinement"
    ]
  }
}
