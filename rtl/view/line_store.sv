// ==========================================================================
// line_store.sv -- port arbiter of the two line memories
// ==========================================================================

module line_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // writer
  input  logic              wr_valid,
  input  logic              wr_bank,
  input  logic [7:0]        wr_addr,
  input  logic [59:0]       wr_data,
  input  logic [5:0]        wr_lanes,

  // reader, indexed by memory
  input  logic [1:0]        read_valid,
  input  logic [1:0][7:0]   read_addr,
  output logic [1:0]        read_grant,
  output logic [1:0]        word_valid,
  output logic [1:0][7:0]   word_addr,
  output logic [1:0][59:0]  word_data,

  // memory pins, 0 even and 1 odd
  output logic [1:0]        mem_enable,
  output logic [1:0]        mem_write,
  output logic [1:0][7:0]   mem_addr,
  output logic [63:0]       mem_wdata,
  output logic [63:0]       mem_wmask,
  input  logic [1:0][63:0]  mem_rdata
);

  // request to data: port register, macro edge, output register
  localparam int READ_STAGES = 3;

  logic [1:0]                        write_here;
  logic [1:0]                        read_here;
  logic [READ_STAGES-1:0][1:0]       read_pipe;
  logic [READ_STAGES-1:0][1:0][7:0]  addr_pipe;
  logic                              address_load;
  logic                              address_clk;
  logic                              write_clk;

  // ========================================================================
  // Arbiter
  // ========================================================================

  // The writer wins its memory. A read of the other memory goes ahead in the
  // same cycle, and a refused read is simply presented again.

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_here[m] = wr_valid && wr_bank == 1'(m);
      read_grant[m] = !write_here[m];
      read_here[m]  = read_valid[m] && read_grant[m];
    end
  end

  // ========================================================================
  // Port registers
  // ========================================================================

  // The address gate also opens during the reset, because a reset that
  // starts low without a falling edge acts in simulation only at clock edges.
  assign address_load = |(write_here | read_here) || !rst_n;

  clock_gate u_address_clock_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= '0;
      mem_write  <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        mem_enable[m] <= write_here[m] || read_here[m];
        mem_write[m]  <= write_here[m];
      end
    end
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (write_here[m])
          mem_addr[m] <= wr_addr;
        else if (read_here[m])
          mem_addr[m] <= read_addr[m];
      end
    end
  end

  // one write data register serves both memories
  logic [59:0] write_data;
  logic [5:0]  write_lanes;

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (wr_valid) begin
      write_data  <= wr_data;
      write_lanes <= wr_lanes;
    end
  end

  assign mem_wdata = {4'h0, write_data};

  always_comb begin
    mem_wmask = '0;
    for (int l = 0; l < 6; l++)
      mem_wmask[10*l +: 10] = {10{write_lanes[l]}};
  end

  // ========================================================================
  // Read returns
  // ========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      addr_pipe <= '0;
    end else begin
      read_pipe[0] <= read_here;
      addr_pipe[0] <= read_addr;
      for (int s = 1; s < READ_STAGES; s++) begin
        read_pipe[s] <= read_pipe[s-1];
        addr_pipe[s] <= addr_pipe[s-1];
      end
    end
  end

  assign word_valid = read_pipe[READ_STAGES-1];
  assign word_addr  = addr_pipe[READ_STAGES-1];

  always_comb begin
    for (int m = 0; m < 2; m++)
      word_data[m] = mem_rdata[m][59:0];
  end

  // ========================================================================
  // Checks
  // ========================================================================

  a_one_access: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(write_here[0] && read_here[0]) && !(write_here[1] && read_here[1])
  );

endmodule
