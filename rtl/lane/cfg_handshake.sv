// Request/acknowledge transfer of the configuration and weight bundle from core_clk to rx_clk.
module cfg_handshake #(
  parameter int BITS = 84
) (
  // core side
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,
  input  logic [BITS-1:0] bundle,
  output logic [BITS-1:0] held,
  output logic            busy,
  output logic            ack_event,
  output logic            rx_current,     // the rx side holds a bundle sent since its last reset

  // rx side
  input  logic            rx_clk,
  input  logic            rx_rst_n,
  input  logic            rx_core_rst_n,  // core reset synchronized into rx_clk
  output logic            rx_load
);

  // CORE SYNCHRONIZERS
  logic ack_toggle;
  logic fresh;
  logic ack_sync;
  logic fresh_sync;

  sync_cell u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  sync_cell u_fresh_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fresh),
    .q     (fresh_sync)
  );

  // CORE REQUEST
  // After a core reset the lane waits eight cycles before it sends. The core reset reaches
  // the rx side through its own synchronizer, and the wait covers that and the acknowledge
  // synchronizer, so the first send never meets an acknowledge from before the reset.
  logic       req_toggle;
  logic       resend;
  logic [2:0] start_count;
  logic       started;
  logic       send;
  logic       ack_last;

  assign started = start_count == 3'd7;
  assign busy = req_toggle != ack_sync;
  assign send = started & !busy & (resend | fresh_sync | (bundle != held));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      start_count <= '0;
    else if (!started)
      start_count <= start_count + 3'd1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_toggle <= 1'b0;
      resend <= 1'b1;
    end else if (send) begin
      req_toggle <= !req_toggle;
      resend <= 1'b0;
    end
  end

  // The held bundle only changes together with the request toggle, so the rx side always
  // loads it after it has settled.
  logic held_clk;

  clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n | send),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= bundle;
  end

  // The event is not registered because the next send may replace the held bundle at the
  // end of this cycle, and the held bundle is what the event acknowledges.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ack_last <= 1'b0;
    else
      ack_last <= ack_sync;
  end

  assign ack_event = ack_sync != ack_last && ack_sync == req_toggle;

  assign rx_current = !fresh_sync & !resend;

  // RX ACKNOWLEDGE
  // The acknowledge toggle is the request value of the last completed load. Only the core
  // reset clears it, so an rx reset can never fake an acknowledge; an rx reset instead
  // cancels a load in progress and marks the rx side fresh, and the load is redone.
  logic req_sync;

  sync_cell u_req_sync (
    .clk   (rx_clk),
    .rst_n (rx_core_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !rx_core_rst_n)
      rx_load <= 1'b0;
    else
      rx_load <= req_sync != ack_toggle && !rx_load;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_core_rst_n)
      ack_toggle <= 1'b0;
    else if (rx_load && rx_rst_n)
      ack_toggle <= req_sync;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n)
      fresh <= 1'b1;
    else if (rx_load)
      fresh <= 1'b0;
  end

endmodule
