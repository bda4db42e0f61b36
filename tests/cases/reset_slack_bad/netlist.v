// ==========================================================================
// netlist.v -- reset synchronizer released through sixteen delay cells
// ==========================================================================

module reset_demo (core_clk,
    rst_n,
    data_in,
    data_out);
 input core_clk;
 input rst_n;
 input data_in;
 output data_out;

 wire stage_q;
 wire sync_q;
 wire late_reset;
 wire tie_high;
 wire reset_delay_1;
 wire reset_delay_2;
 wire reset_delay_3;
 wire reset_delay_4;
 wire reset_delay_5;
 wire reset_delay_6;
 wire reset_delay_7;
 wire reset_delay_8;
 wire reset_delay_9;
 wire reset_delay_10;
 wire reset_delay_11;
 wire reset_delay_12;
 wire reset_delay_13;
 wire reset_delay_14;
 wire reset_delay_15;

 sg13g2_tiehi tie_cell (.L_HI(tie_high));
 sg13g2_dfrbpq_1 sync_stage1 (.CLK(core_clk),
    .D(tie_high),
    .Q(stage_q),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 sync_stage2 (.CLK(core_clk),
    .D(stage_q),
    .Q(sync_q),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 data_flop (.CLK(core_clk),
    .D(data_in),
    .Q(data_out),
    .RESET_B(late_reset));
 sg13g2_dlygate4sd3_1 reset_delay_cell_0 (.A(sync_q),
    .X(reset_delay_1));
 sg13g2_dlygate4sd3_1 reset_delay_cell_1 (.A(reset_delay_1),
    .X(reset_delay_2));
 sg13g2_dlygate4sd3_1 reset_delay_cell_2 (.A(reset_delay_2),
    .X(reset_delay_3));
 sg13g2_dlygate4sd3_1 reset_delay_cell_3 (.A(reset_delay_3),
    .X(reset_delay_4));
 sg13g2_dlygate4sd3_1 reset_delay_cell_4 (.A(reset_delay_4),
    .X(reset_delay_5));
 sg13g2_dlygate4sd3_1 reset_delay_cell_5 (.A(reset_delay_5),
    .X(reset_delay_6));
 sg13g2_dlygate4sd3_1 reset_delay_cell_6 (.A(reset_delay_6),
    .X(reset_delay_7));
 sg13g2_dlygate4sd3_1 reset_delay_cell_7 (.A(reset_delay_7),
    .X(reset_delay_8));
 sg13g2_dlygate4sd3_1 reset_delay_cell_8 (.A(reset_delay_8),
    .X(reset_delay_9));
 sg13g2_dlygate4sd3_1 reset_delay_cell_9 (.A(reset_delay_9),
    .X(reset_delay_10));
 sg13g2_dlygate4sd3_1 reset_delay_cell_10 (.A(reset_delay_10),
    .X(reset_delay_11));
 sg13g2_dlygate4sd3_1 reset_delay_cell_11 (.A(reset_delay_11),
    .X(reset_delay_12));
 sg13g2_dlygate4sd3_1 reset_delay_cell_12 (.A(reset_delay_12),
    .X(reset_delay_13));
 sg13g2_dlygate4sd3_1 reset_delay_cell_13 (.A(reset_delay_13),
    .X(reset_delay_14));
 sg13g2_dlygate4sd3_1 reset_delay_cell_14 (.A(reset_delay_14),
    .X(reset_delay_15));
 sg13g2_dlygate4sd3_1 reset_delay_cell_15 (.A(reset_delay_15),
    .X(late_reset));
endmodule
