// ==========================================================================
// netlist.v -- a free and a gated scan flop in one chain
// ==========================================================================

module unclocked_demo (scan_clk,
    rst_n,
    scan_en,
    cfg_valid,
    scan_in,
    scan_out);
 input scan_clk;
 input rst_n;
 input scan_en;
 input cfg_valid;
 input scan_in;
 output scan_out;

 wire gated_clk;
 wire free_q;
 wire data_q;

 sg13g2_sdfrbpq_1 free_reg (.CLK(scan_clk),
    .D(free_q),
    .SCD(scan_in),
    .SCE(scan_en),
    .Q(free_q),
    .RESET_B(rst_n));
 sg13g2_slgcp_1 load_gate (.CLK(scan_clk),
    .GATE(cfg_valid),
    .SCE(scan_en),
    .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 data_reg (.CLK(gated_clk),
    .D(data_q),
    .SCD(free_q),
    .SCE(scan_en),
    .Q(data_q),
    .RESET_B(rst_n));
 sg13g2_buf_2 out_buf (.A(data_q),
    .X(scan_out));
endmodule
