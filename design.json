{
  "top": "capon",
  "files": [
    "rtl/capon_sched_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/reset_ctrl.sv",
    "rtl/ahb_bridge.sv",
    "rtl/csr.sv",
    "rtl/snap_in.sv",
    "rtl/acc_lane.sv",
    "rtl/load_unit.sv",
    "rtl/rsqrt_unit.sv",
    "rtl/chol_unit.sv",
    "rtl/steer_mem.sv",
    "rtl/recip_unit.sv",
    "rtl/solve_lane.sv",
    "rtl/pix_out.sv",
    "rtl/frame_seq.sv",
    "rtl/capon.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.692, "target_ns": 7.692},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "defines": ["CAPON_ERR_IRQ"],
  "bench": {
    "top": "capon_tb",
    "files": ["tb/capon_tb.sv"],
    "inc": [],
    "data": ["tests/cases/bench"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_scale",
      "+test=stall",
      "+test=edges +verilator+rand+reset+2 +verilator+seed+11",
      "+test=rst_core +verilator+rand+reset+2 +verilator+seed+12",
      "+test=ahb_errors",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+14 +hclk_phase_ns=11.7",
      "+test=err_irq +verilator+rand+reset+2 +verilator+seed+15"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/capon_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/capon_func.sdc"]},
  "goal": {"figure": "gate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
