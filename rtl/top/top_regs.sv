// Identification, status, frame and histogram control registers of the top.
module top_regs
  import kabru_pkg::*;
(
  input  logic                              clk,            // core_clk
  input  logic                              rst_n,

  // REGISTER BUS
  input  logic                              req,
  input  logic                              we,
  input  logic [5:0]                        addr,           // word address
  input  logic [31:0]                       wdata,
  output logic                              ack,
  output logic [31:0]                       rdata,
  output logic                              err,

  // CLOCKING
  input  logic                              phase_mismatch,

  // FRAME CONTROL
  input  logic [INDEX_BITS-1:0]             next_index,
  input  logic [LANES-1:0]                  released,
  input  logic [LANES-1:0]                  off_cycle,
  output logic [LANES-1:0]                  off_cycle_clear,
  input  logic [LANES-1:0]                  locked,
  input  logic [LANES-1:0]                  aligned,

  // HISTOGRAM ENGINES
  output logic [LANES-1:0]                  hist_clear,
  input  logic [LANES-1:0]                  hist_clearing,
  input  logic [LANES-1:0][INDEX_BITS-1:0]  hist_frame
);

  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_CONFIG      = 6'h01;
  localparam logic [5:0] ADDR_STATUS      = 6'h02;
  localparam logic [5:0] ADDR_FRAME       = 6'h03;
  localparam logic [5:0] ADDR_LANE_STATUS = 6'h04;
  localparam logic [5:0] ADDR_HIST_CLEAR  = 6'h05;
  localparam logic [5:0] ADDR_HIST_FRAME  = 6'h06;

  localparam logic [31:0] ID_VALUE     = 32'h4B43_4452;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(LANES), 4'd0, 4'(DFE_TAPS)};

  logic write;
  assign write = req & we;

  // PHASE MISMATCH
  logic mismatch_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mismatch_seen <= 1'b0;
    else if (phase_mismatch)
      mismatch_seen <= 1'b1;
    else if (write & (addr == ADDR_STATUS) & wdata[0])
      mismatch_seen <= 1'b0;
  end

  // WRITE PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_cycle_clear <= '0;
      hist_clear      <= '0;
    end else begin
      off_cycle_clear <= (write & (addr == ADDR_FRAME)) ? wdata[31:24] : '0;
      hist_clear      <= (write & (addr == ADDR_HIST_CLEAR)) ? wdata[LANES-1:0] : '0;
    end
  end

  // READ
  logic [31:0] read_value;
  logic [31:0] lane_status_value;
  logic [31:0] hist_frame_value;
  logic        read_err;

  always_comb begin
    lane_status_value = '0;
    hist_frame_value  = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_status_value[2*i]   = locked[i];
      lane_status_value[2*i+1] = aligned[i];
      hist_frame_value[INDEX_BITS*i +: INDEX_BITS] = hist_frame[i];
    end
  end

  always_comb begin
    read_value = '0;
    read_err   = 1'b0;
    case (addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CONFIG:      read_value = CONFIG_VALUE;
      ADDR_STATUS:      read_value = {31'd0, mismatch_seen};
      ADDR_FRAME:       read_value = {off_cycle, released, 12'd0, next_index};
      ADDR_LANE_STATUS: read_value = lane_status_value;
      ADDR_HIST_CLEAR:  read_value = {24'd0, hist_clearing};
      ADDR_HIST_FRAME:  read_value = hist_frame_value;
      default:          read_err   = 1'b1;
    endcase
  end

  // Writes to the read-only registers are refused and change nothing.
  logic write_err;
  assign write_err = (addr == ADDR_ID) | (addr == ADDR_CONFIG) | (addr == ADDR_LANE_STATUS)
                     | (addr == ADDR_HIST_FRAME) | read_err;

  // ANSWER
  always_ff @(posedge clk) begin
    err   <= req & (we ? write_err : read_err);
    rdata <= (req & ~we & ~read_err) ? read_value : '0;
    if (!rst_n)
      ack <= 1'b0;
    else
      ack <= req;
  end

endmodule
