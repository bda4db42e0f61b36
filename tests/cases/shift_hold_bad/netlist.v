// ==========================================================================
// netlist.v -- late-clocked partition flop and a clock-gating AND gate
// ==========================================================================

module shift_block (clk,
    scan_en,
    d,
    si,
    q);
 input clk;
 input scan_en;
 input d;
 input si;
 output q;

 wire tie_high;

 sg13g2_tiehi tie_cell (.L_HI(tie_high));
 sg13g2_sdfrbpq_1 flop (.CLK(clk),
    .D(d),
    .SCD(si),
    .SCE(scan_en),
    .RESET_B(tie_high),
    .Q(q));
endmodule

module shift_demo (scan_clk,
    scan_en,
    scan_in,
    data_in,
    scan_out);
 input scan_clk;
 input scan_en;
 input scan_in;
 input data_in;
 output scan_out;

 wire tie_high;
 wire top_q;
 wire gated_clk;
 wire gated_q;
 wire late_clk;
 wire clock_delay_1;
 wire clock_delay_2;
 wire clock_delay_3;
 wire clock_delay_4;
 wire clock_delay_5;
 wire clock_delay_6;
 wire clock_delay_7;
 wire clock_delay_8;
 wire clock_delay_9;
 wire clock_delay_10;
 wire clock_delay_11;
 wire clock_delay_12;
 wire clock_delay_13;
 wire clock_delay_14;
 wire clock_delay_15;

 sg13g2_tiehi tie_cell (.L_HI(tie_high));
 sg13g2_sdfrbpq_1 top_flop (.CLK(scan_clk),
    .D(data_in),
    .SCD(scan_in),
    .SCE(scan_en),
    .RESET_B(tie_high),
    .Q(top_q));
 sg13g2_and2_1 gate_cell (.A(scan_clk),
    .B(top_q),
    .X(gated_clk));
 sg13g2_sdfrbpq_1 gated_flop (.CLK(gated_clk),
    .D(top_q),
    .SCD(top_q),
    .SCE(scan_en),
    .RESET_B(tie_high),
    .Q(gated_q));
 shift_block u_block (.clk(late_clk),
    .scan_en(scan_en),
    .d(top_q),
    .si(gated_q),
    .q(scan_out));
 sg13g2_dlygate4sd3_1 clock_delay_cell_0 (.A(scan_clk),
    .X(clock_delay_1));
 sg13g2_dlygate4sd3_1 clock_delay_cell_1 (.A(clock_delay_1),
    .X(clock_delay_2));
 sg13g2_dlygate4sd3_1 clock_delay_cell_2 (.A(clock_delay_2),
    .X(clock_delay_3));
 sg13g2_dlygate4sd3_1 clock_delay_cell_3 (.A(clock_delay_3),
    .X(clock_delay_4));
 sg13g2_dlygate4sd3_1 clock_delay_cell_4 (.A(clock_delay_4),
    .X(clock_delay_5));
 sg13g2_dlygate4sd3_1 clock_delay_cell_5 (.A(clock_delay_5),
    .X(clock_delay_6));
 sg13g2_dlygate4sd3_1 clock_delay_cell_6 (.A(clock_delay_6),
    .X(clock_delay_7));
 sg13g2_dlygate4sd3_1 clock_delay_cell_7 (.A(clock_delay_7),
    .X(clock_delay_8));
 sg13g2_dlygate4sd3_1 clock_delay_cell_8 (.A(clock_delay_8),
    .X(clock_delay_9));
 sg13g2_dlygate4sd3_1 clock_delay_cell_9 (.A(clock_delay_9),
    .X(clock_delay_10));
 sg13g2_dlygate4sd3_1 clock_delay_cell_10 (.A(clock_delay_10),
    .X(clock_delay_11));
 sg13g2_dlygate4sd3_1 clock_delay_cell_11 (.A(clock_delay_11),
    .X(clock_delay_12));
 sg13g2_dlygate4sd3_1 clock_delay_cell_12 (.A(clock_delay_12),
    .X(clock_delay_13));
 sg13g2_dlygate4sd3_1 clock_delay_cell_13 (.A(clock_delay_13),
    .X(clock_delay_14));
 sg13g2_dlygate4sd3_1 clock_delay_cell_14 (.A(clock_delay_14),
    .X(clock_delay_15));
 sg13g2_dlygate4sd3_1 clock_delay_cell_15 (.A(clock_delay_15),
    .X(late_clk));
endmodule
