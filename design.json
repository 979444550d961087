{
  "top": "ontinyent_sch",
  "files": [
    "rtl/sch_pkg.sv",
    "rtl/ontinyent_sch.sv",
    "rtl/sch_bank_table.sv",
    "rtl/sch_channel.sv",
    "rtl/sch_clock_gate.sv",
    "rtl/sch_csr.sv",
    "rtl/sch_csr_port.sv",
    "rtl/sch_intake.sv",
    "rtl/sch_lane.sv",
    "rtl/sch_pchan.sv",
    "rtl/sch_picker.sv",
    "rtl/sch_pim_seq.sv",
    "rtl/sch_pim_window.sv",
    "rtl/sch_queue.sv",
    "rtl/sch_refresh.sv",
    "rtl/sch_report.sv",
    "rtl/sch_reset_sync.sv",
    "rtl/sch_sram_128x64.sv",
    "rtl/sch_sram_32x46.sv",
    "rtl/sch_sync.sv",
    "rtl/sch_timing_check.sv"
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
      "tb/sch_tb_pkg.sv",
      "tb/sch_tb_request_driver.sv",
      "tb/sch_tb_csr_driver.sv",
      "tb/sch_tb_monitor.sv",
      "tb/sch_tb_tests.sv",
      "tb/sch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/cases.txt",
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle_activate +seed=1",
      "+test=random,timing_span +seed=1",
      "+test=random +seed=2",
      "+test=arbitration,order_span +seed=1",
      "+test=pim +seed=1",
      "+test=pim +seed=2",
      "+test=pim_queue,port_window +seed=1",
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
