# ==========================================================================
# config.tcl -- bis_view flow settings by stage
# ==========================================================================

source flow/common/platform.tcl

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set design      bis_view
set build_dir   build/bis_view
set threads     4
set sdc_files   {constraints/bis_view_func.sdc}
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lefs  [list $sram_dir/lef/$sram_master.lef]
set macro_libs  [list $sram_master]

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Core = (cell area after scan replacement + SRAM area) / utilization. The
# width is held by the SRAM row, its halo and the pin corridor on the east.
set core_utilization 0.56
set core_margin      7.56
set macro_halo       20.0
set corridor_width   180.0

# Line-store SRAMs, flush with the west side, pins facing the logic.
set macro_place {
  u_line_odd  north R0
  u_line_even south MX
}

# Pins in the east corridor, in data-flow order from west to east.
set pin_layers       {Metal2 Metal4}
set pin_pitch        1.44
set pins_south {
  cam_clk cam_lval cam_pix[*]
}
set pins_north {
  scan_clk scan_mode scan_en scan_in[*] scan_out[*]
  rst_n core_rst_n cam_rst_n core_clk core_clk_en cam_alive
  cfg_wr cfg_addr[*] cfg_wdata[*]
  enc_tick enc_pos[*]
  row_go row_pos[*] row_ready row_skip
  seam_offset[*]
  vout_ready vout_valid vout_first vout_pix[*]
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_chains      2
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_enable_port scan_en
set scan_mode_port   scan_mode

# Chains walk each clock tree in rows of this height.
set scan_row_height  40.0

# First stages of synchronizers, which no chain may end on.
set sync_first_stage {*sync_stage1*}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set rail_width        0.44
set strap_tm1_width   2.2
set strap_tm1_pitch   75.6
set sram_strap_width  2.2
set sram_strap_pitch  9.0
set sram_strap_offset 2.0
set supply_pins       TopMetal1

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set min_signal_layer Metal1
set max_signal_layer Metal5
set place_density    0.65
set place_seed       1

# The datapath reset synchronizers stand at the centre of their flops, so each
# reset tree reaches every flop in about the same time.
set reset_sync_centre {u_datapath_reset.* u_flush_reset.*}
set reset_tree_cell   sg13g2_buf_4
set reset_tree_fanout 8

# Planned insertion of the camera tree, for hold at the camera inputs.
set camera_insertion 4.6

# Repair at placement leaves room for the clock tree and later repair.
set repair_max_utilization 62
set hold_margin            0.05

# --------------------------------------------------------------------------
# Timing report
# --------------------------------------------------------------------------

set report_clocks {core_clk cam_clk}
set picture_width 640
