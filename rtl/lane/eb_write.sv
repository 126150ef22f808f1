// Write half of the elastic buffer, in rx_clk.
module eb_write
  import kabru_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [WORD_BITS-1:0]           rx_word,

  // FROM THE CORE HALF, UNSYNCHRONIZED
  input  logic                           core_run,
  input  logic [EB_PTR_BITS-1:0]         read_gray,
  input  logic                           frame_toggle,

  // TO THE CORE HALF
  output logic [EB_DEPTH-1:0][WORD_BITS:0] entries,   // {frame start, word}
  output logic [EB_PTR_BITS-1:0]         write_gray,
  output logic                           rx_run,
  output logic                           rx_reset_request,
  output logic                           overflow_toggle
);

  localparam int SLOT_BITS = EB_PTR_BITS - 1;

  // SYNCHRONIZERS
  logic                   core_run_sync;
  logic [EB_PTR_BITS-1:0] read_gray_sync;
  logic                   frame_toggle_sync;

  // Not reset by the rx reset, which must not clear this half before the
  // core half has stopped
  sync_cell u_core_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_run),
    .q     (core_run_sync)
  );

  sync_cell #(.WIDTH(EB_PTR_BITS)) u_read_sync (
    .clk   (clk),
    .rst_n (core_run_sync),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // The edge detector loads this synchronizer while the half is in reset,
  // so it is never reset itself
  sync_cell u_frame_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (frame_toggle),
    .q     (frame_toggle_sync)
  );

  // HALF RESET
  // Writing stops at once when either reset is seen, but the pointer and the
  // entries are cleared only once the core half is in reset and its copy of
  // the pointer is held, so the core half never sees the pointer jump
  logic clear;

  assign clear = ~core_run_sync;

  always_ff @(posedge clk) begin
    rx_run           <= rst_n & core_run_sync;
    rx_reset_request <= ~rst_n;
  end

  // WRITE POINTER
  logic [EB_PTR_BITS-1:0] write_bin;
  logic [EB_PTR_BITS-1:0] write_bin_next;
  logic                   full;
  logic                   write;
  logic                   drop;

  assign full           = write_gray == {~read_gray_sync[EB_PTR_BITS-1 -: 2], read_gray_sync[EB_PTR_BITS-3:0]};
  assign write          = rx_run & ~full;
  assign drop           = rx_run & full;
  assign write_bin_next = write_bin + EB_PTR_BITS'(1);

  always_ff @(posedge clk) begin
    if (clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // OVERFLOW TOGGLE
  // Cleared one cycle after rx_run falls, so the core half sees the stop
  // first and never counts the clear as a dropped word
  always_ff @(posedge clk) begin
    if (!rx_run) begin
      overflow_toggle <= 1'b0;
    end else if (drop) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // FRAME START
  // A toggle change is delayed two cycles before it marks a word. That keeps
  // the frame-start word from waiting so long at the head that the words
  // behind it fill the buffer, and it still reaches the head several cycles
  // before its release when frames are the minimum 64 cycles apart
  localparam int FRAME_DELAY = 2;

  logic                   frame_toggle_last;
  logic [FRAME_DELAY-1:0] frame_change;
  logic                   frame_pending;

  always_ff @(posedge clk) begin
    frame_toggle_last <= frame_toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (!rx_run) begin
      frame_change  <= '0;
      frame_pending <= 1'b0;
    end else begin
      frame_change <= {frame_change[FRAME_DELAY-2:0], frame_toggle_sync != frame_toggle_last};
      if (frame_change[FRAME_DELAY-1]) begin
        frame_pending <= 1'b1;
      end else if (write) begin
        frame_pending <= 1'b0;
      end
    end
  end

  // ENTRIES
  // Each entry sits behind its own gate, opened for its write and while the
  // half is cleared, which loads zeros
  logic [WORD_BITS:0] write_data;

  assign write_data = clear ? '0 : {frame_pending, rx_word};

  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_entry
    logic               entry_enable;
    logic               entry_clk;
    logic [WORD_BITS:0] entry;

    assign entry_enable = (write && write_bin[SLOT_BITS-1:0] == SLOT_BITS'(i)) || clear;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[i] = entry;
  end

endmodule
