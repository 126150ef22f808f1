// Register bus star from the bridge to the top registers, the lanes and the histogram engines.
module reg_fabric
  import kabru_pkg::*;
(
  input  logic                                  clk,          // core_clk
  input  logic                                  rst_n,

  // BRIDGE
  input  logic                                  bus_req,
  input  logic                                  bus_we,
  input  logic [15:2]                           bus_addr,
  input  logic [31:0]                           bus_wdata,
  output logic                                  bus_ack,
  output logic [31:0]                           bus_rdata,
  output logic                                  bus_err,

  // SHARED REQUEST FIELDS
  output logic                                  target_we,
  output logic [HIST_ADDR_BITS-1:0]             target_addr,  // byte address [10:2]
  output logic [31:0]                           target_wdata,

  // TOP REGISTERS
  output logic                                  top_req,
  input  logic                                  top_ack,
  input  logic [31:0]                           top_rdata,
  input  logic                                  top_err,

  // LANES
  output logic [LANES-1:0]                      lane_req,
  input  logic [LANES-1:0]                      lane_ack,
  input  logic [LANES-1:0][31:0]                lane_rdata,
  input  logic [LANES-1:0]                      lane_err,

  // HISTOGRAM ENGINES
  output logic [LANES-1:0]                      hist_req,
  input  logic [LANES-1:0]                      hist_ack,
  input  logic [LANES-1:0][31:0]                hist_rdata
);

  // DECODE
  // 0x0000-0x00FF top, 0x1000 + 0x100 i lane i, 0x8000 + 0x800 i histogram i.
  logic             hit_top;
  logic             hit_lane;
  logic             hit_hist;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] hist_select;

  assign hit_top  = bus_addr[15:8] == 8'h00;
  assign hit_lane = bus_addr[15:11] == 5'b00010;
  assign hit_hist = bus_addr[15:14] == 2'b10;

  always_comb begin
    lane_select = '0;
    hist_select = '0;
    lane_select[bus_addr[10:8]]  = hit_lane;
    hist_select[bus_addr[13:11]] = hit_hist;
  end

  // REQUEST STAGE
  logic decode_err;

  always_ff @(posedge clk) begin
    if (bus_req) begin
      target_we    <= bus_we;
      target_addr  <= bus_addr[10:2];
      target_wdata <= bus_wdata;
    end
    if (!rst_n) begin
      top_req    <= 1'b0;
      lane_req   <= '0;
      hist_req   <= '0;
      decode_err <= 1'b0;
    end else begin
      top_req    <= bus_req & hit_top;
      lane_req   <= {LANES{bus_req}} & lane_select;
      hist_req   <= {LANES{bus_req}} & hist_select;
      decode_err <= bus_req & ~(hit_top | hit_lane | hit_hist);
    end
  end

  // RESPONSE STAGE
  // Only the addressed target answers, so the answers are merged by an OR of each
  // acknowledge with its data.
  logic        any_ack;
  logic [31:0] merged_rdata;
  logic        merged_err;

  always_comb begin
    any_ack      = top_ack | decode_err;
    merged_rdata = top_ack ? top_rdata : '0;
    merged_err   = (top_ack & top_err) | decode_err;
    for (int i = 0; i < LANES; i++) begin
      any_ack      = any_ack | lane_ack[i] | hist_ack[i];
      merged_rdata = merged_rdata | (lane_ack[i] ? lane_rdata[i] : '0) | (hist_ack[i] ? hist_rdata[i] : '0);
      merged_err   = merged_err | (lane_ack[i] & lane_err[i]);
    end
  end

  // The answer's data and error hold until the next answer.
  always_ff @(posedge clk) begin
    if (any_ack) begin
      bus_rdata <= merged_rdata;
      bus_err   <= merged_err;
    end
    if (!rst_n)
      bus_ack <= 1'b0;
    else
      bus_ack <= any_ack;
  end

endmodule
