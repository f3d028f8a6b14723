{
  "top": "aralia_foht",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sram_128x64_2clk.v",
    "rtl/spare_group.v",
    "rtl/config_rx.v",
    "rtl/rx_framer.v",
    "rtl/deskew_write.v",
    "rtl/group_aligner.v",
    "rtl/output_stage.v",
    "rtl/overhead_unit.v",
    "rtl/feedthrough.v",
    "rtl/reg_port.v",
    "rtl/aralia_foht.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_rx0", "period_ns": 1.431, "target_ns": 1.431},
    {"port": "clk_rx1", "period_ns": 1.431, "target_ns": 1.431},
    {"port": "clk_rx2", "period_ns": 1.431, "target_ns": 1.431},
    {"port": "clk_rx3", "period_ns": 1.431, "target_ns": 1.431},
    {"port": "clk_mgmt", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rx0_n", "active": "low", "sync": false},
    {"port": "rst_rx1_n", "active": "low", "sync": false},
    {"port": "rst_rx2_n", "active": "low", "sync": false},
    {"port": "rst_rx3_n", "active": "low", "sync": false},
    {"port": "rst_mgmt_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "aralia_foht_tb",
    "files": ["sim/fakeregfile_128x64.v", "model/foht_model.sv", "tb/aralia_foht_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=skew",
      "+test=reset_member",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=clock_loss",
      "+test=overhead",
      "+test=line_errors",
      "+test=relock",
      "+test=overflow",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/foht_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_group_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
