// ==========================================================================
// host_ctrl.sv -- host clock stop detection and host domain reset
// ==========================================================================

module host_ctrl
  import bis_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic host_clk,
  input  logic host_clk_rst_n,
  input  logic host_rst_n_in,
  output logic host_down,
  output logic host_rst_n_out
);

  localparam logic [5:0] STOP_CYCLES    = 6'd48;
  localparam logic [5:0] GAP_CYCLES     = 6'd8;
  localparam logic [4:0] RUN_CHANGES    = 5'd16;
  localparam logic [2:0] RELEASE_CYCLES = 3'd4;

  logic       host_alive;
  logic       alive_sync;
  logic       alive_last;
  logic       change;
  logic [5:0] quiet;
  logic [4:0] run_changes;
  logic       running;
  logic       link_sync;
  logic       link_up;
  logic [2:0] release_count;

  // ========================================================================
  // Host activity toggle
  // ========================================================================

  always_ff @(posedge host_clk or negedge host_clk_rst_n) begin
    if (!host_clk_rst_n) begin
      host_alive <= 1'b0;
    end else begin
      host_alive <= ~host_alive;
    end
  end

  // ========================================================================
  // Clock stop and restart detection
  // ========================================================================

  sync_bit #(
    .STAGES (2)
  ) u_sync_alive (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_alive),
    .q     (alive_sync)
  );

  assign change = alive_sync ^ alive_last;

  // quiet counts whole cycles since the last toggle change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_last  <= 1'b0;
      quiet       <= '1;
      run_changes <= '0;
      running     <= 1'b0;
    end else begin
      alive_last <= alive_sync;
      if (change) begin
        quiet <= '0;
        if (quiet >= GAP_CYCLES) begin
          run_changes <= 5'd1;
        end else if (run_changes != RUN_CHANGES) begin
          run_changes <= run_changes + 5'd1;
        end
        if (quiet < GAP_CYCLES && run_changes == RUN_CHANGES - 5'd1) begin
          running <= 1'b1;
        end
      end else begin
        if (quiet != '1) begin
          quiet <= quiet + 6'd1;
        end
        if (quiet == STOP_CYCLES - 6'd1) begin
          running <= 1'b0;
        end
      end
    end
  end

  // ========================================================================
  // Host domain reset
  // ========================================================================

  // The raw reset follows rst_n, the link reset port and a detected stop at
  // once, because rst_n clears running asynchronously.
  assign host_rst_n_out = host_rst_n_in & running;

  sync_bit #(
    .STAGES (2)
  ) u_sync_link (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_rst_n_in),
    .q     (link_sync)
  );

  assign link_up = link_sync & running;

  // host_down is released a few cycles after the raw reset, once the
  // two-edge reset synchronizers of both FIFO halves have let go.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
      host_down     <= 1'b1;
    end else begin
      if (!link_up) begin
        release_count <= '0;
        host_down     <= 1'b1;
      end else if (release_count != RELEASE_CYCLES - 3'd1) begin
        release_count <= release_count + 3'd1;
      end else begin
        host_down <= 1'b0;
      end
    end
  end

  // ========================================================================
  // Reset checks
  // ========================================================================

  a_down_on_stop: assert property (
    @(posedge clk) disable iff (!rst_n)
    !running |=> host_down
  );

  a_down_on_link: assert property (
    @(posedge clk) disable iff (!rst_n)
    !link_sync |=> host_down
  );

endmodule
