// Turns each access of the AXI slave into one register-bus request on core_clk.
module reg_bridge (
  input  logic        clk,            // core_clk
  input  logic        rst_n,
  input  logic        cfg_low_next,   // the coming core edge is no cfg_clk rising edge

  // AXI SLAVE, CFG_CLK
  input  logic        cfg_req_toggle,
  input  logic        cfg_we,
  input  logic [15:2] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack_toggle,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,

  // REGISTER BUS
  output logic        bus_req,
  output logic        bus_we,
  output logic [15:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err
);

  // CAPTURE FROM CFG_CLK
  // cfg_clk is synchronous to core_clk, so these are plain timed registers. The
  // payload is held by the slave from its toggle until the acknowledge returns.
  logic req_toggle;

  always_ff @(posedge clk) begin
    bus_we    <= cfg_we;
    bus_addr  <= cfg_addr;
    bus_wdata <= cfg_wdata;
    if (!rst_n)
      req_toggle <= 1'b0;
    else
      req_toggle <= cfg_req_toggle;
  end

  // REQUEST
  logic served_toggle;
  logic busy;
  logic acked;        // the bus answered, the answer waits for its edge
  logic issue;
  logic answer;

  assign issue  = (req_toggle != served_toggle) & ~busy;
  assign answer = busy & (bus_ack | acked) & cfg_low_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_toggle <= 1'b0;
      busy          <= 1'b0;
      acked         <= 1'b0;
      bus_req       <= 1'b0;
    end else begin
      bus_req <= issue;
      if (issue) begin
        served_toggle <= ~served_toggle;
        busy          <= 1'b1;
      end else if (answer) begin
        busy  <= 1'b0;
        acked <= 1'b0;
      end else if (busy & bus_ack) begin
        acked <= 1'b1;
      end
    end
  end

  // ANSWER
  // The answer changes only on a core edge that is no cfg_clk rising edge, so the
  // slave samples it a core cycle after it settled. In RTL simulation cfg_clk rises
  // after the core registers of the same edge have taken their new values, and
  // this keeps the slave from seeing them early. The fabric holds bus_rdata and
  // bus_err until its next answer. Read data changes only with the answer to a
  // read, because the slave presents it from its copy of cfg_rdata.
  always_ff @(posedge clk) begin
    if (answer) begin
      cfg_err <= bus_err;
      if (!bus_we)
        cfg_rdata <= bus_rdata;
    end
    if (!rst_n)
      cfg_ack_toggle <= 1'b0;
    else if (answer)
      cfg_ack_toggle <= ~cfg_ack_toggle;
  end

endmodule
