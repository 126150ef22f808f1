// AXI4-Lite slave on cfg_clk with one read and one write outstanding.
module axi_slave (
  input  logic        clk,             // cfg_clk
  input  logic        axi_reset_n,     // s_axi_aresetn, synchronized
  input  logic        core_reset_n,    // core_rst_n, synchronized to cfg_clk

  // AXI4-LITE
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // BRIDGE
  output logic        bridge_req_toggle,
  output logic        bridge_we,
  output logic [15:2] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack_toggle,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_err
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // WRITE AND READ STATE
  logic        aw_held;
  logic [15:2] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic        w_strobe_ok;
  logic        write_failed;         // completes with SLVERR and is never issued
  logic        write_issued;
  logic        read_held;
  logic [15:2] ar_addr;
  logic        read_issued;
  logic        read_older;
  logic        wait_idle;            // set by the slave's own reset

  logic        bvalid;
  logic        berr;
  logic        rvalid;
  logic        rerr;

  // BRIDGE HANDSHAKE
  // The request toggle and the sampled acknowledge are reset by the core reset
  // alone, together with the bridge. After the slave's own reset they still tell
  // whether the bridge is busy with an access from before it. The bridge changes
  // its read data only when it answers a read, and no read is issued while a read
  // response waits, so ack_rdata also serves as the read data register.
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_err;
  logic        bridge_idle;

  always_ff @(posedge clk) begin
    ack_rdata <= bridge_rdata;
    ack_err   <= bridge_err;
    if (!core_reset_n)
      ack_toggle <= 1'b0;
    else
      ack_toggle <= bridge_ack_toggle;
  end

  assign bridge_idle = ack_toggle == bridge_req_toggle;

  // READY
  // Ready follows registered copies of the synchronized resets, so it falls at
  // the first edge after a reset asserts. The resets are asynchronous to the
  // master, so they must never reach its inputs through logic alone. A transfer
  // taken at that edge under a core reset is answered with SLVERR at the next.
  logic axi_run;
  logic core_run;
  logic accept_ok;
  logic aw_fire;
  logic w_fire;
  logic ar_fire;

  always_ff @(posedge clk) begin
    axi_run  <= axi_reset_n;
    core_run <= core_reset_n;
  end

  assign accept_ok     = axi_run & core_run & (~wait_idle | bridge_idle);
  assign s_axi_awready = accept_ok & ~aw_held & ~bvalid;
  assign s_axi_wready  = accept_ok & ~w_held & ~bvalid;
  assign s_axi_arready = accept_ok & ~read_held & ~read_issued & ~rvalid;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire  = s_axi_wvalid & s_axi_wready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;

  // ORDER
  // A write is accepted in the cycle its second half arrives. Accepted in the same
  // cycle as a read, the write goes first.
  logic write_whole;
  logic write_arrives;
  logic write_ready;
  logic write_reject;
  logic issue_read;
  logic issue_write;

  assign write_whole   = aw_held & w_held & ~write_issued;
  assign write_arrives = (aw_fire | aw_held) & (w_fire | w_held) & (aw_fire | w_fire);
  assign write_ready   = write_whole & w_strobe_ok & ~write_failed;
  assign write_reject  = write_whole & ~(w_strobe_ok & ~write_failed);

  assign issue_read  = core_reset_n & bridge_idle & ~read_issued & ~write_issued
                       & read_held & (~write_ready | read_older);
  assign issue_write = core_reset_n & bridge_idle & ~read_issued & ~write_issued
                       & write_ready & ~issue_read;

  always_ff @(posedge clk) begin
    if (ar_fire)
      read_older <= ~(write_whole | write_arrives);
    else if (write_arrives)
      read_older <= read_held;
  end

  // REQUEST TO THE BRIDGE
  // The address and data registers of the channels hold until the response, so
  // they are the request's payload.
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      bridge_req_toggle <= 1'b0;
    else if (issue_read | issue_write)
      bridge_req_toggle <= ~bridge_req_toggle;
  end

  always_ff @(posedge clk) begin
    if (issue_read | issue_write)
      bridge_we <= issue_write;
  end

  assign bridge_addr  = bridge_we ? aw_addr : ar_addr;
  assign bridge_wdata = w_data;

  // WRITE CHANNEL
  always_ff @(posedge clk) begin
    if (aw_fire)
      aw_addr <= s_axi_awaddr[15:2];
    if (w_fire) begin
      w_data      <= s_axi_wdata;
      w_strobe_ok <= s_axi_wstrb == 4'hF;
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      write_failed <= 1'b0;
      write_issued <= 1'b0;
      bvalid       <= 1'b0;
      berr         <= 1'b0;
    end else begin
      if (aw_fire)
        aw_held <= 1'b1;
      if (w_fire)
        w_held <= 1'b1;
      if (bvalid & s_axi_bready)
        bvalid <= 1'b0;

      if (!core_reset_n) begin
        // Core reset: a write issued or wholly accepted ends with SLVERR, a
        // half-accepted one is marked to end with SLVERR once its other half comes.
        write_issued <= 1'b0;
        if (write_issued | (aw_held & w_held)) begin
          aw_held      <= 1'b0;
          w_held       <= 1'b0;
          write_failed <= 1'b0;
          bvalid       <= 1'b1;
          berr         <= 1'b1;
        end else if (aw_held | w_held) begin
          write_failed <= 1'b1;
        end
      end else if (write_reject) begin
        aw_held      <= 1'b0;
        w_held       <= 1'b0;
        write_failed <= 1'b0;
        bvalid       <= 1'b1;
        berr         <= 1'b1;
      end else if (issue_write) begin
        write_issued <= 1'b1;
      end else if (write_issued & bridge_idle) begin
        aw_held      <= 1'b0;
        w_held       <= 1'b0;
        write_issued <= 1'b0;
        bvalid       <= 1'b1;
        berr         <= ack_err;
      end
    end
  end

  // READ CHANNEL
  always_ff @(posedge clk) begin
    if (ar_fire)
      ar_addr <= s_axi_araddr[15:2];
  end

  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      read_held   <= 1'b0;
      read_issued <= 1'b0;
      rvalid      <= 1'b0;
      rerr        <= 1'b0;
    end else begin
      if (ar_fire)
        read_held <= 1'b1;
      if (rvalid & s_axi_rready)
        rvalid <= 1'b0;

      if (!core_reset_n) begin
        if (read_held | read_issued) begin
          read_held   <= 1'b0;
          read_issued <= 1'b0;
          rvalid      <= 1'b1;
          rerr        <= 1'b1;
        end
      end else if (issue_read) begin
        read_held   <= 1'b0;
        read_issued <= 1'b1;
      end else if (read_issued & bridge_idle) begin
        read_issued <= 1'b0;
        rvalid      <= 1'b1;
        rerr        <= ack_err;
      end
    end
  end

  // WAIT FOR THE BRIDGE
  always_ff @(posedge clk) begin
    if (!axi_reset_n)
      wait_idle <= 1'b1;
    else if (bridge_idle)
      wait_idle <= 1'b0;
  end

  // RESPONSES
  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp  = berr ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rvalid = rvalid;
  assign s_axi_rresp  = rerr ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rdata  = (rvalid & ~rerr) ? ack_rdata : '0;

endmodule
