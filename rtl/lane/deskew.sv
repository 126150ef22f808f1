// Frame alignment of the lane: holds the frame-start word for its release cycle.
module deskew
  import kabru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready,
  input  logic                  frame_strobe,
  input  logic [INDEX_BITS-1:0] frame_index,

  // HEAD OF THE BUFFER
  input  logic                  head_valid,
  input  logic                  head_frame_start,
  output logic                  pop,

  // TO THE WRITE HALF, UNSYNCHRONIZED
  output logic                  frame_toggle,

  // PRESENTED WORD
  output logic                  word_valid,
  output logic                  word_frame_start,
  output logic [INDEX_BITS-1:0] word_index,
  output logic                  aligned,
  output logic                  missed_frame
);

  // The strobe is registered at the pin and the decision is registered at the
  // outputs, so the count covers the other DESKEW_DELAY - 2 cycles
  localparam logic [4:0] RELEASE_COUNT = 5'(DESKEW_DELAY - 2);

  // STROBE
  logic                  strobe;
  logic [INDEX_BITS-1:0] strobe_index;
  logic                  accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe       <= 1'b0;
      strobe_index <= '0;
    end else begin
      strobe       <= frame_strobe;
      strobe_index <= frame_index;
    end
  end

  assign accept = strobe & ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_toggle <= 1'b0;
    end else if (accept) begin
      frame_toggle <= ~frame_toggle;
    end
  end

  // RELEASE SCHEDULE
  logic [4:0]            release_count;
  logic [INDEX_BITS-1:0] release_index;
  logic                  release_now;
  logic                  release_scheduled;

  always_ff @(posedge clk) begin
    if (!ready) begin
      release_count <= '0;
      release_index <= '0;
    end else if (accept) begin
      release_count <= RELEASE_COUNT;
      release_index <= strobe_index;
    end else if (release_count != 5'd0) begin
      release_count <= release_count - 5'd1;
    end
  end

  assign release_now       = release_count == 5'd1;
  assign release_scheduled = release_count != 5'd0;

  // HEAD DECISION
  // A frame-start word waits for its release or is dropped when none is
  // scheduled; other words are presented only while aligned
  logic start_at_head;
  logic present;

  assign start_at_head = head_valid & head_frame_start;

  always_comb begin
    if (start_at_head) begin
      pop     = release_now || !release_scheduled;
      present = release_now;
    end else begin
      pop     = head_valid;
      present = head_valid && aligned && !release_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!ready) begin
      word_valid       <= 1'b0;
      word_frame_start <= 1'b0;
      word_index       <= '0;
      aligned          <= 1'b0;
      missed_frame     <= 1'b0;
    end else begin
      word_valid       <= present;
      word_frame_start <= start_at_head && release_now;
      missed_frame     <= release_now && !start_at_head;
      if (release_now) begin
        aligned <= start_at_head;
      end
      if (start_at_head && release_now) begin
        word_index <= release_index;
      end
    end
  end

endmodule
