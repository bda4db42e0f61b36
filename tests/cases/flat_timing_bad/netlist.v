// ==========================================================================
// netlist.v -- two copies of a block joined by sixteen delay cells
// ==========================================================================

module block_demo (clk,
    rst_n,
    d,
    q);
 input clk;
 input rst_n;
 input d;
 output q;

 sg13g2_dfrbpq_1 flop (.CLK(clk),
    .D(d),
    .Q(q),
    .RESET_B(rst_n));
endmodule

module flat_demo (core_clk,
    rst_n,
    data_in,
    data_out);
 input core_clk;
 input rst_n;
 input data_in;
 output data_out;

 wire first_q;
 wire second_d;
 wire cross_1;
 wire cross_2;
 wire cross_3;
 wire cross_4;
 wire cross_5;
 wire cross_6;
 wire cross_7;
 wire cross_8;
 wire cross_9;
 wire cross_10;
 wire cross_11;
 wire cross_12;
 wire cross_13;
 wire cross_14;
 wire cross_15;

 block_demo u_first (.clk(core_clk),
    .rst_n(rst_n),
    .d(data_in),
    .q(first_q));
 block_demo u_second (.clk(core_clk),
    .rst_n(rst_n),
    .d(second_d),
    .q(data_out));
 sg13g2_dlygate4sd3_1 cross_cell_0 (.A(first_q),
    .X(cross_1));
 sg13g2_dlygate4sd3_1 cross_cell_1 (.A(cross_1),
    .X(cross_2));
 sg13g2_dlygate4sd3_1 cross_cell_2 (.A(cross_2),
    .X(cross_3));
 sg13g2_dlygate4sd3_1 cross_cell_3 (.A(cross_3),
    .X(cross_4));
 sg13g2_dlygate4sd3_1 cross_cell_4 (.A(cross_4),
    .X(cross_5));
 sg13g2_dlygate4sd3_1 cross_cell_5 (.A(cross_5),
    .X(cross_6));
 sg13g2_dlygate4sd3_1 cross_cell_6 (.A(cross_6),
    .X(cross_7));
 sg13g2_dlygate4sd3_1 cross_cell_7 (.A(cross_7),
    .X(cross_8));
 sg13g2_dlygate4sd3_1 cross_cell_8 (.A(cross_8),
    .X(cross_9));
 sg13g2_dlygate4sd3_1 cross_cell_9 (.A(cross_9),
    .X(cross_10));
 sg13g2_dlygate4sd3_1 cross_cell_10 (.A(cross_10),
    .X(cross_11));
 sg13g2_dlygate4sd3_1 cross_cell_11 (.A(cross_11),
    .X(cross_12));
 sg13g2_dlygate4sd3_1 cross_cell_12 (.A(cross_12),
    .X(cross_13));
 sg13g2_dlygate4sd3_1 cross_cell_13 (.A(cross_13),
    .X(cross_14));
 sg13g2_dlygate4sd3_1 cross_cell_14 (.A(cross_14),
    .X(cross_15));
 sg13g2_dlygate4sd3_1 cross_cell_15 (.A(cross_15),
    .X(second_d));
endmodule
