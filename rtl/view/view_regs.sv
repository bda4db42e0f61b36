// ==========================================================================
// view_regs.sv -- per-view warp and grid registers
// ==========================================================================

module view_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_wr,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] k0,
  output logic [15:0] k1,
  output logic [15:0] k2,
  output logic [9:0]  centre,
  output logic [15:0] grid_offset
);

  localparam logic [5:0] ADDR_K0          = 6'h00;
  localparam logic [5:0] ADDR_K1          = 6'h01;
  localparam logic [5:0] ADDR_K2          = 6'h02;
  localparam logic [5:0] ADDR_CENTRE      = 6'h03;
  localparam logic [5:0] ADDR_GRID_OFFSET = 6'h04;

  logic config_load;
  logic config_clk;

  // The gate also opens during the reset, because a reset that starts low
  // without a falling edge acts in simulation only at clock edges.
  assign config_load = cfg_wr && (cfg_addr == ADDR_K0 || cfg_addr == ADDR_K1 || cfg_addr == ADDR_K2
                                  || cfg_addr == ADDR_CENTRE || cfg_addr == ADDR_GRID_OFFSET)
                     || !rst_n;

  clock_gate u_config_clock_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      k0          <= 16'h0000;
      k1          <= 16'h0000;
      k2          <= 16'h0000;
      centre      <= 10'h100;
      grid_offset <= 16'h0000;
    end else if (cfg_wr) begin
      case (cfg_addr)
        ADDR_K0:          k0          <= cfg_wdata;
        ADDR_K1:          k1          <= cfg_wdata;
        ADDR_K2:          k2          <= cfg_wdata;
        ADDR_CENTRE:      centre      <= cfg_wdata[9:0];
        ADDR_GRID_OFFSET: grid_offset <= cfg_wdata;
        default: ;
      endcase
    end
  end

endmodule
