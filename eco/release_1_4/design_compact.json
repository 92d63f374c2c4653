{
  "top": "schorl_ofe",
  "files": [
    "build/r14/src/rtl/ofe_reset_sync.sv",
    "build/r14/src/rtl/ofe_clock_gate.sv",
    "build/r14/src/rtl/ofe_skid_buffer.sv",
    "build/r14/src/rtl/ofe_sram_256x128.sv",
    "build/r14/src/rtl/ofe_sram_64x256.sv",
    "build/r14/src/rtl/ofe_sram_256x64.sv",
    "build/r14/src/rtl/ofe_regfile_128x64.sv",
    "build/r14/src/rtl/ofe_recip.sv",
    "build/r14/src/rtl/ofe_patch_rf.sv",
    "build/r14/src/rtl/ofe_cfg.sv",
    "build/r14/src/rtl/ofe_seq.sv",
    "build/r14/src/rtl/ofe_axi_rd.sv",
    "build/r14/src/rtl/ofe_axi_wr.sv",
    "build/r14/src/rtl/ofe_fetch.sv",
    "build/r14/src/rtl/ofe_template.sv",
    "build/r14/src/rtl/ofe_sched.sv",
    "build/r14/src/rtl/ofe_warp.sv",
    "build/r14/src/rtl/ofe_window.sv",
    "build/r14/src/rtl/ofe_lane.sv",
    "build/r14/src/rtl/ofe_reduce.sv",
    "build/r14/src/rtl/ofe_solver.sv",
    "build/r14/src/rtl/ofe_vote.sv",
    "build/r14/src/rtl/schorl_ofe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.842,
      "target_ns": 0.842
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.684,
      "target_ns": 1.684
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
    "top": "schorl_ofe_tb",
    "files": [
      "build/r14/src/tb/ofe_axi_mem.sv",
      "build/r14/src/tb/ofe_axil_driver.sv",
      "build/r14/src/tb/schorl_ofe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": {
      "workload": "+test=workload +case=workload +read_latency=400 +stall=10 +seed=1",
      "sizes": "+test=sizes +case=sizes +seed=2 +axi_id=a +addr_hi=5a",
      "stride960": "+test=stride960 +case=stride960 +seed=3 +stall=30",
      "motion48": "+test=motion48 +case=motion48 +seed=4",
      "flat": "+test=flat +case=flat +seed=5 +axi_id=f",
      "busy": "+test=busy +case=mean_tie +seed=6",
      "cfg_reset": "+test=cfg_reset,config_start,stop_start +case=small +seed=7",
      "core_reset": "+test=core_reset,first_edge +case=sizes +seed=8",
      "stop_reset": "+test=stop_reset,stop_sweep +case=faint +seed=9",
      "read_error": "+test=read_error +case=sizes +seed=10 +error_burst=1200",
      "write_error": "+test=write_error,error_restart +case=flat +seed=11 +error_burst=400 +foreign_id_burst=1000",
      "done_race": "+test=done_race +case=static +seed=12"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/ofe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "compact/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
