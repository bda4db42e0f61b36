// ==========================================================================
// view.v -- synthesized partition of two cells
// ==========================================================================

module bis_view (clk,
    rst_n,
    d,
    q);
 input clk;
 input rst_n;
 input d;
 output q;

 wire inverted;

 sg13g2_dfrbpq_1 flop_0 (.CLK(clk),
    .D(inverted),
    .Q(q),
    .RESET_B(rst_n));
 sg13g2_inv_1 inverter_0 (.A(d),
    .Y(inverted));
endmodule
