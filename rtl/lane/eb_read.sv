// Read half of the elastic buffer and the buffer's reset control, in core_clk.
module eb_read
  import kabru_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             rx_active,

  // FROM THE WRITE HALF, UNSYNCHRONIZED
  input  logic [EB_DEPTH-1:0][WORD_BITS:0] entries,
  input  logic [EB_PTR_BITS-1:0]           write_gray,
  input  logic                             rx_run,
  input  logic                             rx_reset_request,
  input  logic                             overflow_toggle,

  // TO THE WRITE HALF
  output logic                             core_run,
  output logic [EB_PTR_BITS-1:0]           read_gray,

  // HEAD OF THE BUFFER
  input  logic                             pop,
  output logic                             ready,
  output logic                             head_valid,
  output logic                             head_frame_start,
  output logic [WORD_BITS-1:0]             word_data,
  output logic                             overflow
);

  localparam int         SLOT_BITS = EB_PTR_BITS - 1;
  localparam logic [3:0] HOLD_CYCLES   = 4'd15;

  // SYNCHRONIZERS
  logic                   rx_run_sync;
  logic                   rx_request_sync;
  logic                   overflow_sync;
  logic [EB_PTR_BITS-1:0] write_gray_sync;

  sync_cell #(.WIDTH(3)) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({rx_run, rx_reset_request, overflow_toggle}),
    .q     ({rx_run_sync, rx_request_sync, overflow_sync})
  );

  sync_cell #(.WIDTH(EB_PTR_BITS)) u_write_sync (
    .clk   (clk),
    .rst_n (core_run),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // HALF RESET
  // The core half stops for any cause and restarts only after the causes have
  // been gone for 16 cycles and the write half is seen in reset. The wait
  // outlasts the round trip through both synchronizers, so the write half
  // seen in reset is this reset and not the end of an earlier one
  logic       cause;
  logic [3:0] hold_count;
  logic       run_next;

  assign cause = ~rst_n | ~rx_active | rx_request_sync;

  always_comb begin
    if (cause) begin
      run_next = 1'b0;
    end else if (core_run) begin
      run_next = 1'b1;
    end else begin
      run_next = (hold_count == HOLD_CYCLES) && !rx_run_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (cause) begin
      hold_count <= '0;
    end else if (!core_run && hold_count != HOLD_CYCLES) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_run <= run_next;
    ready    <= run_next & rx_run_sync;
  end

  // READ POINTER
  logic [EB_PTR_BITS-1:0] read_bin;
  logic [EB_PTR_BITS-1:0] read_bin_next;

  assign read_bin_next = read_bin + EB_PTR_BITS'(1);

  always_ff @(posedge clk) begin
    if (!run_next) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // HEAD
  // An entry between the pointers was written at least two cycles ago and
  // holds still while it is read
  logic [WORD_BITS:0] head;

  assign head             = entries[read_bin[SLOT_BITS-1:0]];
  assign head_valid       = ready && write_gray_sync != read_gray;
  assign head_frame_start = head[WORD_BITS];

  always_ff @(posedge clk) begin
    if (head_valid) begin
      word_data <= head[WORD_BITS-1:0];
    end
  end

  // OVERFLOW EVENTS
  // The write half clears its toggle one rx cycle after it stops, so masking
  // with the synchronized run bit hides that change
  logic overflow_last;

  always_ff @(posedge clk) begin
    overflow_last <= overflow_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= ready && rx_run_sync && overflow_sync != overflow_last;
    end
  end

endmodule
