{
  "top": "tcam_stage",
  "files": [
    "rtl/tcam_pkg.sv",
    "rtl/tcam_reset_sync.sv",
    "rtl/tcam_clock_gate.sv",
    "rtl/tcam_sram.sv",
    "rtl/tcam_header_station.sv",
    "rtl/tcam_crossbar.sv",
    "rtl/tcam_tenant_window.sv",
    "rtl/tcam_slice.sv",
    "rtl/tcam_column.sv",
    "rtl/tcam_match_mask.sv",
    "rtl/tcam_priority.sv",
    "rtl/tcam_rule_engine.sv",
    "rtl/tcam_axi_regs.sv",
    "rtl/tcam_counters.sv",
    "rtl/tcam_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axi_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tcam_stage_tb",
    "files": ["build/bench/tb/tcam_ref_pkg.sv", "build/bench/tb/tcam_stage_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +seed=1", "+test=table +seed=12", "+test=single +seed=2",
                 "+test=rewrite_idle +seed=3", "+test=rewrite_sparse +seed=4", "+test=rewrite_random +seed=5",
                 "+test=registers +seed=6", "+test=core_reset +seed=7", "+test=host_reset +seed=8",
                 "+test=both_resets +seed=9", "+test=random +seed=10", "+test=counters +seed=23"]
  },
  "spec": "doc/interface.rst",
  "model": "build/bench/tb/tcam_ref_pkg.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tcam_stage.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
