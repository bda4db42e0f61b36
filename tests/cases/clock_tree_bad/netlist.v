// ==========================================================================
// netlist.v -- clock ports whose core_clk sink lies behind ten delay cells
// ==========================================================================

module clock_demo (core_clk,
    cam0_clk,
    cam1_clk,
    cam2_clk,
    cam3_clk,
    host_clk,
    rst_n,
    data_in,
    data_out);
 input core_clk;
 input cam0_clk;
 input cam1_clk;
 input cam2_clk;
 input cam3_clk;
 input host_clk;
 input rst_n;
 input data_in;
 output data_out;

 wire late_clock;
 wire early_q;
 wire cam0_clk_q;
 wire cam1_clk_q;
 wire cam2_clk_q;
 wire cam3_clk_q;
 wire host_clk_q;
 wire late_clock_1;
 wire late_clock_2;
 wire late_clock_3;
 wire late_clock_4;
 wire late_clock_5;
 wire late_clock_6;
 wire late_clock_7;
 wire late_clock_8;
 wire late_clock_9;

 sg13g2_dfrbpq_1 cam0_clk_flop (.CLK(cam0_clk),
    .D(data_in),
    .Q(cam0_clk_q),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 cam1_clk_flop (.CLK(cam1_clk),
    .D(data_in),
    .Q(cam1_clk_q),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 cam2_clk_flop (.CLK(cam2_clk),
    .D(data_in),
    .Q(cam2_clk_q),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 cam3_clk_flop (.CLK(cam3_clk),
    .D(data_in),
    .Q(cam3_clk_q),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 host_clk_flop (.CLK(host_clk),
    .D(data_in),
    .Q(host_clk_q),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 early_flop (.CLK(core_clk),
    .D(data_in),
    .Q(early_q),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 late_flop (.CLK(late_clock),
    .D(early_q),
    .Q(data_out),
    .RESET_B(rst_n));
 sg13g2_dlygate4sd3_1 late_clock_cell_0 (.A(core_clk),
    .X(late_clock_1));
 sg13g2_dlygate4sd3_1 late_clock_cell_1 (.A(late_clock_1),
    .X(late_clock_2));
 sg13g2_dlygate4sd3_1 late_clock_cell_2 (.A(late_clock_2),
    .X(late_clock_3));
 sg13g2_dlygate4sd3_1 late_clock_cell_3 (.A(late_clock_3),
    .X(late_clock_4));
 sg13g2_dlygate4sd3_1 late_clock_cell_4 (.A(late_clock_4),
    .X(late_clock_5));
 sg13g2_dlygate4sd3_1 late_clock_cell_5 (.A(late_clock_5),
    .X(late_clock_6));
 sg13g2_dlygate4sd3_1 late_clock_cell_6 (.A(late_clock_6),
    .X(late_clock_7));
 sg13g2_dlygate4sd3_1 late_clock_cell_7 (.A(late_clock_7),
    .X(late_clock_8));
 sg13g2_dlygate4sd3_1 late_clock_cell_8 (.A(late_clock_8),
    .X(late_clock_9));
 sg13g2_dlygate4sd3_1 late_clock_cell_9 (.A(late_clock_9),
    .X(late_clock));
endmodule
