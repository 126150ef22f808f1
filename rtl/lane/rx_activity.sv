// Detects a stopped rx_clk from the core clock.
module rx_activity (
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  output logic rx_active
);

  localparam logic [2:0] IDLE_LIMIT = 3'd7;

  // RX TOGGLE
  // Held while rx is in reset, so the lane reads as inactive until rx runs
  logic rx_toggle;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_toggle <= 1'b0;
    end else begin
      rx_toggle <= ~rx_toggle;
    end
  end

  // CORE SIDE
  logic       toggle_sync;
  logic       toggle_last;
  logic [2:0] idle_count;

  sync_cell u_toggle_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_toggle),
    .q     (toggle_sync)
  );

  // eight core cycles without a change mark rx_clk as stopped
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      toggle_last <= 1'b0;
      idle_count  <= '0;
      rx_active   <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      if (toggle_sync != toggle_last) begin
        idle_count <= '0;
        rx_active  <= 1'b1;
      end else if (idle_count == IDLE_LIMIT) begin
        rx_active  <= 1'b0;
      end else begin
        idle_count <= idle_count + 3'd1;
      end
    end
  end

endmodule
