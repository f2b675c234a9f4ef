{
  "top": "castro_cce",
  "files": [
    "build/wb/src/rtl/cce_clock_gate.sv",
    "build/wb/src/rtl/cce_sync.sv",
    "build/wb/src/rtl/cce_reset_sync.sv",
    "build/wb/src/rtl/cce_pbuf_ram.sv",
    "build/wb/src/rtl/cce_map_rf.sv",
    "build/wb/src/rtl/cce_plan_rf.sv",
    "build/wb/src/rtl/cce_obuf_ram.sv",
    "build/wb/src/rtl/cce_ingest.sv",
    "build/wb/src/rtl/cce_footprint.sv",
    "build/wb/src/rtl/cce_planner.sv",
    "build/wb/src/rtl/cce_scheduler.sv",
    "build/wb/src/rtl/cce_lane.sv",
    "build/wb/src/rtl/cce_packer.sv",
    "build/wb/src/rtl/cce_output.sv",
    "build/wb/src/rtl/cce_regs.sv",
    "build/wb/src/rtl/castro_cce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.870, "target_ns": 0.870},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "castro_cce_tb",
    "files": ["tb/castro_cce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=stress16", "+test=backpressure", "+test=open64", "+test=conflicts", "+test=registers", "+test=core_reset", "+test=reg_reset_cut", "+test=both_resets", "+test=map_rules", "+test=random"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cce_model.py",
  "macros": ["fakeram7_256x256", "fakeregfile_64x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/wb/config.mk", "sdc": ["constraints/wb/func.sdc"]},
  "goal": {"figure": "throughput_of_lane_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
