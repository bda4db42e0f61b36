// ==========================================================================
// netlist.v -- one register and an output buffer
// ==========================================================================

module handoff_demo (clk,
    rst_n,
    data_in,
    data_out);
 input clk;
 input rst_n;
 input data_in;
 output data_out;

 wire data_q;

 sg13g2_dfrbpq_1 data_reg (.CLK(clk),
    .D(data_in),
    .Q(data_q),
    .RESET_B(rst_n));
 sg13g2_buf_2 out_buf (.A(data_q),
    .X(data_out));
endmodule
