{
  "top": "wgd",
  "files": [
    "rtl/wgd_pkg.sv",
    "rtl/wgd_sync.sv",
    "rtl/wgd_reset_sync.sv",
    "rtl/wgd_clock_gate.sv",
    "rtl/wgd_sram_256x64.sv",
    "rtl/wgd_sram_64x64.sv",
    "rtl/wgd_sram_128x64.sv",
    "rtl/wgd_lowest_index.sv",
    "rtl/wgd_run_scan.sv",
    "rtl/wgd_window_fit.sv",
    "rtl/wgd_frontend.sv",
    "rtl/wgd_walker.sv",
    "rtl/wgd_fit.sv",
    "rtl/wgd_alloc.sv",
    "rtl/wgd_retire.sv",
    "rtl/wgd_launch.sv",
    "rtl/wgd_regs.sv",
    "rtl/wgd.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wgd_tb",
    "files": [
      "tb/wgd_tb_packets.sv",
      "tb/wgd_tb_cores.sv",
      "tb/wgd_tb_registers.sv",
      "tb/wgd_tb_scoreboard.sv",
      "tb/wgd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=small_dispatches,port_open,backlog_rate,full_ring_rewind",
      "+test=latency,open_close",
      "+test=policy,round_robin_gaps,read_clash",
      "+test=priority,starvation,starving_pair,starving_after_launch,idle_starving,abort_starving",
      "+test=ready,stall_abort",
      "+test=core_reset,reg_reset,handshake_reset",
      "+test=errors,bad_after_resume,resume_abort",
      "+test=registers,first_fit,config_latency",
      "+test=random,random_config +seed=1",
      "+test=bound_merge,parked_wake,parked_free,top_run",
      "+test=stale_completion,generation_one,two_reuses,both_lanes,generation_reset,neighbour_reuse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wgd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/wgd_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
