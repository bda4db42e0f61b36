// ==========================================================================
// view_ctrl.sv -- camera stop detection and view reset sequence
// ==========================================================================

module view_ctrl
  import bis_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cam_alive,
  input  logic enable,
  input  logic busy,
  output logic core_clk_en,
  output logic core_rst_n,
  output logic cam_rst_n,
  output logic live
);

  localparam logic [5:0] STOP_CYCLES   = 6'd48;
  localparam logic [5:0] GAP_CYCLES    = 6'd8;
  localparam logic [4:0] RUN_CHANGES   = 5'd16;
  localparam logic [2:0] STEP_CYCLES   = 3'd4;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    DOWN,
    OPEN,
    RUN,
    DRAIN,
    CLOSE
  } state_t;

  logic       alive_sync;
  logic       alive_last;
  logic       change;
  logic [5:0] quiet;
  logic [4:0] run_changes;
  logic       running;
  logic       up;
  state_t     state;
  logic [2:0] step;

  // ========================================================================
  // Clock stop and restart detection
  // ========================================================================

  sync_bit #(
    .STAGES (2)
  ) u_sync_alive (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cam_alive),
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
  // Reset and clock enable sequence
  // ========================================================================

  // A disabled view is handled exactly like a stopped camera.
  assign up = enable & running;

  // The reset and enable outputs are separate flops, because a decoded state
  // could glitch the partition's raw resets.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= DOWN;
      step        <= '0;
      core_clk_en <= 1'b0;
      core_rst_n  <= 1'b0;
      cam_rst_n   <= 1'b0;
      live        <= 1'b0;
    end else begin
      if (step != '1) begin
        step <= step + 3'd1;
      end

      unique case (state)
        DOWN: begin
          if (up) begin
            state       <= OPEN;
            step        <= '0;
            core_clk_en <= 1'b1;
          end
        end

        OPEN: begin
          if (!up) begin
            state <= CLOSE;
            step  <= '0;
          end else if (step == STEP_CYCLES - 3'd1) begin
            state      <= RUN;
            core_rst_n <= 1'b1;
            cam_rst_n  <= 1'b1;
            live       <= 1'b1;
          end
        end

        RUN: begin
          if (!up) begin
            state     <= DRAIN;
            step      <= '0;
            live      <= 1'b0;
            cam_rst_n <= 1'b0;
          end
        end

        // A row released in the last cycle of live raises busy a few cycles
        // later. busy is therefore read only after the settle time.
        DRAIN: begin
          if (step >= SETTLE_CYCLES - 3'd1 && !busy) begin
            state      <= CLOSE;
            step       <= '0;
            core_rst_n <= 1'b0;
          end
        end

        CLOSE: begin
          if (step == STEP_CYCLES - 3'd1) begin
            state       <= DOWN;
            core_clk_en <= 1'b0;
          end
        end
      endcase
    end
  end

  // ========================================================================
  // Sequence checks
  // ========================================================================

  a_live_released: assert property (
    @(posedge clk) disable iff (!rst_n)
    live |-> core_rst_n && cam_rst_n && core_clk_en
  );

  a_gate_in_reset: assert property (
    @(posedge clk) disable iff (!rst_n)
    !core_clk_en |-> !core_rst_n && !cam_rst_n
  );

  a_release_together: assert property (
    @(posedge clk) disable iff (!rst_n)
    $rose(core_rst_n) |-> $rose(cam_rst_n)
  );

  a_no_reset_mid_row: assert property (
    @(posedge clk) disable iff (!rst_n)
    $fell(core_rst_n) |-> !$past(busy)
  );

endmodule
