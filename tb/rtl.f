// ==========================================================================
// rtl.f -- design sources of the odell_bis testbench
// ==========================================================================

rtl/bis_pkg.sv

rtl/lib/clock_mux.sv
rtl/lib/clock_gate.sv
rtl/lib/clock_buf.sv
rtl/lib/sync_bit.sv
rtl/lib/reset_sync.sv
rtl/lib/async_fifo_ptr.sv
rtl/lib/async_fifo.sv
rtl/lib/sram_256x64.sv
rtl/lib/sram_512x64.sv
rtl/lib/sram_2p_256x32.sv

rtl/view/cam_capture.sv
rtl/view/cam_fifo.sv
rtl/view/resampler.sv
rtl/view/line_store.sv
rtl/view/warp.sv
rtl/view/view_regs.sv
rtl/view/bis_view.sv

rtl/top/enc_sync.sv
rtl/top/view_ctrl.sv
rtl/top/host_ctrl.sv
rtl/top/row_sched.sv
rtl/top/blend.sv
rtl/top/strip_store.sv
rtl/top/seam_search.sv
rtl/top/seam_loop.sv
rtl/top/row_out.sv
rtl/top/out_fifo.sv
rtl/top/cfg_rx.sv
rtl/top/odell_bis.sv

// kit cell and SRAM models
tb/kit_cells.sv
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
