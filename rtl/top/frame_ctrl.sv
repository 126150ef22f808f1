// Frame strobe, index and freeze to the lanes, and the lanes' release and status checks.
module frame_ctrl
  import kabru_pkg::*;
(
  input  logic                         clk,                 // core_clk
  input  logic                         rst_n,

  // MARGINING CONTROLLER
  input  logic                         mc_frame_strobe,
  input  logic                         mc_freeze,
  output logic [LANES-1:0]             mc_lane_status,

  // LANES
  output logic                         frame_strobe,
  output logic [INDEX_BITS-1:0]        frame_index,
  output logic                         freeze,
  input  logic [LANES-1:0][2:0]        lane_status,

  // REGISTERS
  output logic [INDEX_BITS-1:0]        next_index,
  output logic [LANES-1:0]             released,
  output logic [LANES-1:0]             off_cycle,
  input  logic [LANES-1:0]             off_cycle_clear,
  output logic [LANES-1:0]             locked,
  output logic [LANES-1:0]             aligned
);

  // NORTH EDGE INPUTS
  logic strobe_pin;
  logic freeze_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_pin <= 1'b0;
      freeze_pin <= 1'b0;
    end else begin
      strobe_pin <= mc_frame_strobe;
      freeze_pin <= mc_freeze;
    end
  end

  // TO THE LANES
  // Strobe, index and freeze leave from one stage, so every lane sees them on the
  // same core cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_strobe <= 1'b0;
      frame_index  <= '0;
      freeze       <= 1'b0;
      next_index   <= '0;
    end else begin
      frame_strobe <= strobe_pin;
      freeze       <= freeze_pin;
      if (strobe_pin) begin
        frame_index <= next_index;
        next_index  <= next_index + 1'b1;
      end
    end
  end

  // LANE STATUS INPUTS
  logic [LANES-1:0] release_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked        <= '0;
      aligned       <= '0;
      release_pulse <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        locked[i]        <= lane_status[i][0];
        aligned[i]       <= lane_status[i][1];
        release_pulse[i] <= lane_status[i][2];
      end
    end
  end

  // The status is stored inverted, so the register's inverting output drives the
  // port with no inverter between, because the port budget leaves little time.
  logic [LANES-1:0] lane_status_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_status_n <= '1;
    else
      lane_status_n <= ~(locked & aligned);
  end

  assign mc_lane_status = ~lane_status_n;

  // EXPECTED RELEASE
  // The lanes release DESKEW_DELAY cycles after the strobe leaves this block, and
  // the pulse is seen here one cycle later through the input register.
  localparam int DELAY_BITS = $clog2(DESKEW_DELAY + 1);

  logic                  armed;
  logic [DELAY_BITS-1:0] release_count;
  logic                  expected;

  assign expected = armed & (release_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      release_count <= '0;
    end else if (frame_strobe) begin
      armed         <= 1'b1;
      release_count <= DELAY_BITS'(DESKEW_DELAY);
    end else if (armed) begin
      if (expected)
        armed <= 1'b0;
      else
        release_count <= release_count - 1'b1;
    end
  end

  // RELEASE RECORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released  <= '0;
      off_cycle <= '0;
    end else begin
      if (expected)
        released <= release_pulse;
      off_cycle <= (off_cycle & ~off_cycle_clear) | (release_pulse & ~{LANES{expected}});
    end
  end

endmodule
