{
  "top": "giraffine_dms",
  "files": [
    "rtl/dms_reset.v",
    "rtl/dms_sync.v",
    "rtl/dms_icg.v",
    "rtl/dms_lane_pipe.v",
    "rtl/dms_recip.v",
    "rtl/dms_sram_256x64.v",
    "rtl/dms_sram_256x128.v",
    "rtl/dms_stripe_port.v",
    "rtl/dms_cfg_regs.v",
    "rtl/dms_cfg_cdc.v",
    "rtl/dms_frame_ctrl.v",
    "rtl/dms_linebuf.v",
    "rtl/dms_window.v",
    "rtl/dms_green.v",
    "rtl/dms_rb.v",
    "rtl/dms_refine.v",
    "rtl/dms_lane_join.v",
    "rtl/dms_out.v",
    "rtl/giraffine_dms.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pix", "period_ns": 0.678, "target_ns": 0.678},
    {"port": "clk_cfg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_pix_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "giraffine_dms_tb",
    "files": ["tb/giraffine_dms_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=heights +seed=2",
      "+test=height_limits +seed=3",
      "+test=line_errors +seed=4",
      "+test=frame_errors +seed=5",
      "+test=pix_reset +seed=6",
      "+test=cfg_reset +seed=7",
      "+test=resets +seed=8",
      "+test=sweep_pix +seed=9",
      "+test=sweep_cfg +seed=10",
      "+test=sweep_both +seed=11",
      "+test=random_start +seed=12 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dms_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/giraffine_dms.func.sdc"]},
  "goal": {"figure": "pixels_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
