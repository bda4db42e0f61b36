# ==========================================================================
# config.tcl -- odell_bis flow settings by stage
# ==========================================================================

source flow/common/platform.tcl

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set design       odell_bis
set build_dir    build/odell_bis
set threads      4
set sdc_files    {constraints/odell_bis_func.sdc}
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# The partition enters as its abstract, a LEF and a Liberty view.
set view_design    bis_view
set view_rtl       rtl/view/bis_view.sv
set view_dir       build/bis_view/abstract
set view_lef       $view_dir/bis_view.lef
set view_lib(slow) $view_dir/bis_view_slow.lib
set view_lib(typ)  $view_dir/bis_view_typ.lib
set view_lib(fast) $view_dir/bis_view_fast.lib

set macro_lefs [concat [lmap master $sram_masters { set _ $sram_dir/lef/$master.lef }] [list $view_lef]]
set macro_libs $sram_masters

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The die follows from the partitions: four in a row along the south, a
# strip below them for the camera port buffers, and a band above them for
# the top's logic with the strip banks and the output FIFO on its north edge.
set core_margin      7.56
set channel_width    40.0
set south_strip      25.0
set band_utilization 0.50
set macro_halo       20.0

# The band's height is held to release 1.1's outline, 4,134.24 x 1,338.12 um,
# which integration keeps. The top's synthesized area moves with the
# partition's timing views, so the rows that band_utilization asks for are
# only checked against it, up to band_utilization_max.
set band_height_fixed    529.20
set band_utilization_max 0.52

# Strip banks and the output FIFO along the north edge, pins facing south,
# from west to east.
set north_macros {
  u_strip0   RM_IHPSG13_1P_512x64_c2_bm_bist
  u_strip1   RM_IHPSG13_1P_512x64_c2_bm_bist
  u_out_fifo RM_IHPSG13_2P_256x32_c2_bm_bist
  u_strip2   RM_IHPSG13_1P_512x64_c2_bm_bist
  u_strip3   RM_IHPSG13_1P_512x64_c2_bm_bist
}

# Pins by edge, in order along the edge (west to east, south to north). The
# camera pins follow their partitions' pins and need no list.
set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
set pin_pitch             1.44
set pins_west {
  enc_strobe enc_pos[*]
}
set pins_north_west {
  host_rst_n host_clk cfg_valid cfg_ready cfg_data[*]
}
set pins_north_centre {
  rst_n core_clk
}
set pins_north_east {
  strip_clk strip_valid strip_ready strip_data[*]
}
set pins_east {
  scan_clk scan_mode scan_en scan_in[*] scan_out[*]
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# The top's own chains use the last two bits of the scan ports. Each of the
# lower eight passes one partition chain, whose output then leads through a
# segment of top flops near the partition's scan pins to its scan_out port,
# so all ten chains hold about the same number of flops.
set scan_chains      2
set scan_first_bit   8
set view_chain_file  build/bis_view/3_2_scan_chains.txt
set view_scan_clock  scan_clk
set view_chains {
  0 {u_view0 0}
  1 {u_view0 1}
  2 {u_view1 0}
  3 {u_view1 1}
  4 {u_view2 0}
  5 {u_view2 1}
  6 {u_view3 0}
  7 {u_view3 1}
}
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_enable_port scan_en
set scan_mode_port   scan_mode

# Chains are ordered in columns of this width, alternately up and down.
set scan_column      60.0

# First stages of synchronizers, each followed in its chain by the flop it
# feeds.
set sync_first_stage {*sync_stage1*}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set rail_width        0.44
set strap_tm2_width   4.0
set strap_tm2_spacing 4.0
set strap_tm2_pitch   60.0
set strap_tm2_offset  4.0
set strap_tm1_width   2.2
set strap_tm1_pitch   75.6
set strap_m5_width    2.2
set strap_m5_pitch    30.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set min_signal_layer       Metal2
set max_signal_layer       TopMetal1
set place_density          0.55
set place_seed             1
set port_buffer            sg13g2_buf_4
set tie_separation         0.0

# The south strip stays open this far beyond each partition's camera pins.
set camera_gap             20.0

# Repair counts the partitions and SRAMs into the core's use, about 65% of
# the core before any cell is placed.
set repair_max_utilization 90

# Global routing capacity held back per layer, Metal2 most, since it carries
# the cells' pin access. The placer reads the same figures for congestion.
set route_adjustment {
  Metal2    0.65
  Metal3    0.50
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Islands stand on the free rows of the band, the gaps between the north
# macros and the openings of the south strip, which hold the camera port
# buffers. The channels between partitions have no rows. 140 um gives grid
# squares of 137.3 x 132.7 um, and at most 135 um to an island, which leaves
# room for the cells that the clock trees and repair add later. The island
# on the output FIFO's east edge stands in the 70 um gap before strip bank
# 2, among that corner's logic, and its flops legalize up to 71 um away, so
# a spare may end up 80 um from its island's site. The distance from every
# logic cell to an island is held by the spares check.
set spare_pitch  140.0
set spare_spread 80.0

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
set spare_islands      98
set spare_area_share   {1.0 3.0}
set spare_max_distance 150.0

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# Every clock port gets a buffer at its pin. The trees are held to one skew
# limit, since the tree builder otherwise spends skew on data paths.
set clock_ports      {core_clk host_clk cam0_clk cam1_clk cam2_clk cam3_clk}
set clock_max_skew   0.25
set clock_cluster    8

# SRAM clock pins hang on the tree this much ahead of the mean register
# arrival, which the 512x64 read (6.48 ns at the slow corner) needs, and no
# further, which hold at the SRAM inputs needs.
set sram_clock_pins {
  RM_IHPSG13_1P_512x64_c2_bm_bist A_CLK
  RM_IHPSG13_2P_256x32_c2_bm_bist A_CLK
  RM_IHPSG13_2P_256x32_c2_bm_bist B_CLK
}
set sram_clock_lead  0.40
set sram_clock_range 0.25

# Buffers that bring scan_clk at each partition to the top's shift tree
set shift_clock_buffer sg13g2_buf_2

# In shift the partitions' registers are aimed at the mean arrival of the
# top's own registers, plus this offset (ns). The partition's insertion from
# its scan_clk pin comes with its timing views.
set view_insertion_file $view_dir/bis_view_slow_insertion.tcl
set view_scan_offset    0.0

# The SRAMs' hold times are long, so hold repair aims past zero. Setup
# repair keeps some slack in hand for what routing and extraction add.
set hold_margin      0.10
set setup_margin     0.15

# Slew and load limits keep this percentage in hand ahead of routing.
set electrical_margin 15

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# The partition's abstract has no antenna figures, so a diode stands beside
# each partition input and beside each gate that a partition output drives.
set antenna_cell     sg13g2_antennanp
set antenna_pin      A
set antenna_margin   10
set route_seed       1

# --------------------------------------------------------------------------
# Finishing
# --------------------------------------------------------------------------

# Plain fill only: decap cells break Metal1 spacing rules of the kit.
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# --------------------------------------------------------------------------
# Timing report
# --------------------------------------------------------------------------

set report_clocks {core_clk cam0_clk cam1_clk cam2_clk cam3_clk host_clk strip_clk}
