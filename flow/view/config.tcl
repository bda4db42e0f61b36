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
set main_mode   func
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lefs  [list $sram_dir/lef/$sram_master.lef]
set macro_libs  [list $sram_master]

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Core = (cell area after scan replacement + SRAM area) / utilization. The
# width is held by the SRAM row, its halo and the pin corridor on the east.
# The outline was frozen with the RTL at 999.84 x 767.34 um, so the core
# keeps its 199 rows, and the area at the starting utilization must fit them
# within starting_utilization_max.
set core_utilization 0.56
set core_rows_frozen 199
set starting_utilization_max 0.57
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

# Port buffers that placement adds by hand
set port_buffer_cell  sg13g2_buf_2

# Planned insertion of the camera tree, for hold at the camera inputs.
set camera_insertion 4.6

# Repair at placement leaves room for the clock tree and later repair.
set repair_max_utilization 62
set hold_margin            0.05

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Islands stand at the centres of equal grid squares of at most spare_pitch
# a side, so no cell lies farther from one than half a square's width plus
# half its height: 150 um gives squares of 140.6 x 125.4 um here, and 133 um.
# Squares on an SRAM or its halo with no free row near their centre get no
# island. A spare may end up at most spare_spread from its island's site.
set spare_pitch  150.0
set spare_spread 50.0

# Cells of one island, by kind
set spare_mix {
  inv   sg13g2_inv_2      2
  buf   sg13g2_buf_2      1
  nand2 sg13g2_nand2_1    2
  nor2  sg13g2_nor2_1     2
  a21oi sg13g2_a21oi_1    1
  o21ai sg13g2_o21ai_1    1
  xor2  sg13g2_xor2_1     1
  mux2  sg13g2_mux2_1     1
  flop  sg13g2_sdfrbpq_1  1
}

# Targets that scripts/spares.py checks on the routed layout
set spare_islands      32
set spare_area_share   {1.0 3.0}
set spare_max_distance 150.0

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The clock muxes and the root gate stand just inside their clock pins, and
# the trees start from there. The units' own clock gates hang in the trees
# behind the root gate, so only the named root cells are pulled to the pin.
# Leaves hold at most eight sinks, the library's fanout limit, and the tree
# is held to a tight skew, since every port register must lie near the mean
# arrival.
set clock_ports          {core_clk cam_clk}
set clock_root_cells     {sg13g2_mux2_2 sg13g2_slgcp_1}
set clock_root_insts     {u_core_clock_mux.* u_core_clock_gate.* u_cam_clock_mux.*}
set tree_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer     sg13g2_buf_16
set tree_cluster_size    8
set tree_cluster_span    60
set tree_buffer_distance 160
set tree_max_skew        0.15

# Repair after the tree reads the slow and fast corners together, in both
# modes. The SRAMs' hold times are long, and detailed routing takes some of
# their margin back, so hold keeps 0.1 ns in hand.
set tree_corners         {slow fast}
set tree_modes           {shift {constraints/bis_view_shift.sdc}}
set tree_hold_margin     0.1
set delay_cells          {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set camera_inputs        {cam_pix[*] cam_lval}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Capacity held back on each layer for the global routes. Metal1 carries the
# rails and the cells' pins, and Metal2 and Metal3 take most of the pin
# access, so they keep the most room for the detailed router.
set route_corners    {slow fast}
set route_adjustment {
  Metal1 0.80
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}
set route_seed       1
set antenna_cell     sg13g2_antennanp
set antenna_margin   10
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# --------------------------------------------------------------------------
# Timing report
# --------------------------------------------------------------------------

set report_clocks {core_clk cam_clk}
set picture_width 640
