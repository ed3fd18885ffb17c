// Receive clock watch and CLKDIVF start-up sequence in core_clk
//
// A slow toggle from rx_sclk tells whether the forwarded clock runs. Once it has
// run for sixteen toggles we stop the edge clock, pulse the divider and capture
// reset while it is stopped and restart it, so that CLKDIVF and every IDDRX2F of
// the link start on the same edge, and only then release the rx_sclk logic. A
// lost clock or a retrain request starts over.
module phy_rx_startup (
  input  logic clk,
  input  logic rst_n,
  input  logic clock_toggle,
  input  logic retrain,
  output logic clock_alive,
  output logic eclk_stop,
  output logic divider_reset,
  output logic release_capture
);

  localparam int STOP_CYCLES = bridge_pkg::CLOCK_STOP_CYCLES;
  localparam int STEP_CYCLES = 8;
  localparam int WAKE_EDGES  = 16;

  typedef enum logic [2:0] {
    WAIT_CLOCK, STOP_EDGE, RESET_DIVIDER, RELEASE_DIVIDER, RESTART, RUN
  } state_t;

  state_t     state;
  logic       toggle_seen, toggle_last, toggle_edge;
  logic [6:0] silence;
  logic [4:0] count;

  // Clock watch
  sync_bit toggle_sync (.clk(clk), .rst_n(rst_n), .d(clock_toggle), .q(toggle_seen));

  assign toggle_edge = toggle_seen ^ toggle_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      silence     <= 7'(STOP_CYCLES);
      clock_alive <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_edge)                     silence <= '0;
      else if (silence != 7'(STOP_CYCLES)) silence <= silence + 7'd1;
      clock_alive <= toggle_edge || (silence < 7'(STOP_CYCLES - 1));
    end
  end

  // Start-up sequence
  // Its 24 cycles with the edge clock stopped stay well inside the clock-stop
  // time, so the sequence never shows as a lost clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_CLOCK;
      count <= '0;
    end else if (retrain || (!clock_alive && state != WAIT_CLOCK)) begin
      state <= WAIT_CLOCK;
      count <= '0;
    end else begin
      case (state)
        WAIT_CLOCK: begin
          if (!clock_alive)
            count <= '0;
          else if (toggle_edge)
            count <= count + 5'd1;
          if (count == 5'(WAKE_EDGES)) begin
            state <= STOP_EDGE;
            count <= '0;
          end
        end
        STOP_EDGE, RESET_DIVIDER, RELEASE_DIVIDER: begin
          count <= count + 5'd1;
          if (count == 5'(STEP_CYCLES - 1)) begin
            state <= state_t'(state + 3'd1);
            count <= '0;
          end
        end
        RESTART: begin
          if (toggle_edge) count <= count + 5'd1;
          if (count == 5'd2) state <= RUN;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eclk_stop       <= 1'b0;
      divider_reset   <= 1'b0;
      release_capture <= 1'b0;
    end else begin
      eclk_stop       <= (state == STOP_EDGE) || (state == RESET_DIVIDER) || (state == RELEASE_DIVIDER);
      divider_reset   <= (state == RESET_DIVIDER);
      release_capture <= (state == RUN) && clock_alive && !retrain;
    end
  end

endmodule
