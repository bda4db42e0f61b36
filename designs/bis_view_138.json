{
  "generated": "by scripts/grade_design.py from designs/bis_view.json, at grade 138; do not edit",
  "top": "bis_view",
  "files": [
    "rtl/bis_pkg.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/async_fifo_ptr.sv",
    "rtl/lib/async_fifo.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/view/cam_capture.sv",
    "rtl/view/cam_fifo.sv",
    "rtl/view/resampler.sv",
    "rtl/view/line_store.sv",
    "rtl/view/warp.sv",
    "rtl/view/view_regs.sv",
    "rtl/view/bis_view.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.233,
      "target_ns": 7.233
    },
    {
      "port": "cam_clk",
      "period_ns": 10.85,
      "target_ns": 10.85
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cam_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "odell_bis_tb",
    "files": [
      "rtl/lib/clock_buf.sv",
      "rtl/lib/sram_512x64.sv",
      "rtl/lib/sram_2p_256x32.sv",
      "rtl/top/enc_sync.sv",
      "rtl/top/view_ctrl.sv",
      "rtl/top/host_ctrl.sv",
      "rtl/top/row_sched.sv",
      "rtl/top/blend.sv",
      "rtl/top/strip_store.sv",
      "rtl/top/seam_search.sv",
      "rtl/top/seam_loop.sv",
      "rtl/top/row_out.sv",
      "rtl/top/out_fifo.sv",
      "rtl/top/cfg_rx.sv",
      "rtl/top/odell_bis.sv",
      "model/bis_model_pkg.sv",
      "tb/bis_score_pkg.sv",
      "tb/odell_bis_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "instance": "dut.u_view0",
    "plusargs": [
      "+test=workload +seed=1 +cam_period_ns=10.850 +host_period_ns=8.333",
      "+test=restart +seed=3 +then=linepause +then_seed=20 +cam_period_ns=10.850 +host_period_ns=8.333",
      "+test=waitstop +seed=9 +then=resetupper +then_seed=17 +cam_period_ns=10.850 +host_period_ns=8.333",
      "+test=offsets +seed=10 +then=spindle +then_seed=19 +cam_period_ns=10.850 +host_period_ns=8.333",
      "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+11 +cam_period_ns=10.850 +host_period_ns=8.333",
      "+test=crossing +seed=5 +cam_period_ns=10.850 +host_period_ns=8.333",
      "+test=config +seed=6 +cam_period_ns=10.850 +host_period_ns=8.333",
      "+test=seam +seed=7 +cam_period_ns=10.850 +host_period_ns=8.333",
      "+test=backpressure +seed=8 +then=stopreset +then_seed=12 +cam_period_ns=10.850 +host_period_ns=8.333",
      "+test=capturereset +seed=14 +cam_period_ns=10.850 +host_period_ns=8.333",
      "+test=rowwrap +seed=15 +then=lateencoder +then_seed=21 +cam_period_ns=10.850 +host_period_ns=8.333",
      "+test=drift +seed=16 +then=strobereset +then_seed=18 +cam_period_ns=10.850 +host_period_ns=8.333"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bis_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/view/config.tcl",
    "sdc": [
      "constraints/bis_view_138_func.sdc"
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
