// ==========================================================================
// store_check.sv -- line store pins with an unreset write bit
// ==========================================================================

// The design's and the mutated line store see the same clock, reset, scan
// enable held at 0, free requests and free read data. Each memory acts only
// while its enable is 1 (RM_IHPSG13_1P_256x64 datasheet: A_MEN low holds the
// array and A_DOUT), so the mutant is unobservable if the enables and the
// returned words match, and the other memory pins match wherever they are
// used. Registers without a reset start apart in the two copies, so data is
// compared only where its valid or enable bit says it is used. With ANY_PIN
// the write bits must always match, which the mutant breaks while the reset
// is held and the clock runs.

module store_check;

  (* anyseq *) wire             clk;
  (* anyseq *) wire             rst_n;
  (* anyseq *) wire             wr_valid;
  (* anyseq *) wire             wr_bank;
  (* anyseq *) wire [7:0]       wr_addr;
  (* anyseq *) wire [59:0]      wr_data;
  (* anyseq *) wire [5:0]       wr_lanes;
  (* anyseq *) wire [1:0]       read_valid;
  (* anyseq *) wire [15:0]      read_addr;
  (* anyseq *) wire [127:0]     mem_rdata;

  reg init = 1'b1;

  always @($global_clock)
    init <= 1'b0;

  always @*
    if (init)
      assume (!rst_n);

  // ========================================================================
  // Both copies
  // ========================================================================

  wire [1:0]   design_grant,      mutant_grant;
  wire [1:0]   design_word_valid, mutant_word_valid;
  wire [15:0]  design_word_addr,  mutant_word_addr;
  wire [119:0] design_word_data,  mutant_word_data;
  wire [1:0]   design_enable,     mutant_enable;
  wire [1:0]   design_write,      mutant_write;
  wire [15:0]  design_addr,       mutant_addr;
  wire [63:0]  design_wdata,      mutant_wdata;
  wire [63:0]  design_wmask,      mutant_wmask;

  line_store u_design (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .wr_valid   (wr_valid),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_lanes   (wr_lanes),
    .read_valid (read_valid),
    .read_addr  (read_addr),
    .read_grant (design_grant),
    .word_valid (design_word_valid),
    .word_addr  (design_word_addr),
    .word_data  (design_word_data),
    .mem_enable (design_enable),
    .mem_write  (design_write),
    .mem_addr   (design_addr),
    .mem_wdata  (design_wdata),
    .mem_wmask  (design_wmask),
    .mem_rdata  (mem_rdata)
  );

  line_store_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .wr_valid   (wr_valid),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_lanes   (wr_lanes),
    .read_valid (read_valid),
    .read_addr  (read_addr),
    .read_grant (mutant_grant),
    .word_valid (mutant_word_valid),
    .word_addr  (mutant_word_addr),
    .word_data  (mutant_word_data),
    .mem_enable (mutant_enable),
    .mem_write  (mutant_write),
    .mem_addr   (mutant_addr),
    .mem_wdata  (mutant_wdata),
    .mem_wmask  (mutant_wmask),
    .mem_rdata  (mem_rdata)
  );

  // ========================================================================
  // Pins
  // ========================================================================

  always @*
    if (!init) begin
      assert (design_grant == mutant_grant && design_word_valid == mutant_word_valid);
      if (design_word_valid[0])
        assert (design_word_addr[7:0] == mutant_word_addr[7:0] && design_word_data[59:0] == mutant_word_data[59:0]);
      if (design_word_valid[1])
        assert (design_word_addr[15:8] == mutant_word_addr[15:8] && design_word_data[119:60] == mutant_word_data[119:60]);
      assert (design_enable == mutant_enable);
`ifdef ANY_PIN
      assert (design_write == mutant_write);
`else
      if (design_enable[0])
        assert (design_write[0] == mutant_write[0] && design_addr[7:0] == mutant_addr[7:0]);
      if (design_enable[1])
        assert (design_write[1] == mutant_write[1] && design_addr[15:8] == mutant_addr[15:8]);
      if (|(design_enable & design_write))
        assert (design_wdata == mutant_wdata && design_wmask == mutant_wmask);
`endif
    end

  // a write bit of the mutant that differs while its memory is off
  always @*
    cover (!init && !mutant_enable[0] && design_write[0] != mutant_write[0]);

endmodule
