// ==========================================================================
// netlist.v -- spare flop stitched into a chain
// ==========================================================================

// The second chain's only flop is named as a spare, which no chain may
// hold.
module scan_demo (scan_clk,
    scan_mode,
    scan_en,
    rst_n,
    data_in,
    scan_in,
    scan_out);
 input scan_clk;
 input scan_mode;
 input scan_en;
 input rst_n;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire stage_0;
 wire stage_1;
 wire stage_2;
 wire stage_3;
 wire gated_0;
 wire gated_1;

 sg13g2_sdfrbpq_1 flop_0 (.CLK(scan_clk),
    .D(data_in),
    .Q(stage_0),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop_1 (.CLK(scan_clk),
    .D(stage_0),
    .Q(stage_1),
    .RESET_B(rst_n),
    .SCD(stage_0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop_2 (.CLK(scan_clk),
    .D(stage_1),
    .Q(stage_2),
    .RESET_B(rst_n),
    .SCD(stage_1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 spare_0_flop (.CLK(scan_clk),
    .D(data_in),
    .Q(stage_3),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en));
 sg13g2_and2_1 scan_out_gate_0 (.A(stage_2),
    .B(scan_mode),
    .X(gated_0));
 sg13g2_and2_1 scan_out_gate_1 (.A(stage_3),
    .B(scan_mode),
    .X(gated_1));
 assign scan_out[0] = gated_0;
 assign scan_out[1] = gated_1;
endmodule
