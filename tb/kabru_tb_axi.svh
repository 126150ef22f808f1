  // AXI MASTER
  bit          read_busy = 0;
  bit          write_busy = 0;
  int unsigned axi_timeout = 4000;  // cfg cycles
  int unsigned rready_delay = 0;  // cfg cycles between a seen response and RREADY
  bit          rready_early = 1'b1; // RREADY with the address, else after rready_delay

  initial begin
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  end

  // The master shares the slave's reset, so its valids drop with it.
  always @(negedge s_axi_aresetn) begin
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_rready  = 1'b0;
    s_axi_bready  = 1'b0;
  end

  typedef enum int {AR_READY, R_VALID, AW_READY, W_READY, B_VALID} axi_signal_e;

  function automatic logic axi_signal(axi_signal_e which);
    case (which)
      AR_READY: return s_axi_arready;
      R_VALID:  return s_axi_rvalid;
      AW_READY: return s_axi_awready;
      W_READY:  return s_axi_wready;
      default:  return s_axi_bvalid;
    endcase
  endfunction

  // Waits for an edge with the signal high; 0 on timeout or AXI reset.
  task automatic wait_high(input axi_signal_e which, input string what, output bit seen);
    int unsigned waited;
    seen   = 1'b0;
    waited = 0;
    forever begin
      @(posedge aclk);
      if (s_axi_aresetn !== 1'b1) return;
      if (axi_signal(which) === 1'b1) begin
        seen = 1'b1;
        return;
      end
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("AXI: no %s after %0d cfg cycles", what, waited));
        return;
      end
    end
  endtask

  task automatic axi_read(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp,
                          output bit done);
    bit seen;
    done = 1'b0;
    data = '0;
    resp = 2'b11;
    while (read_busy) @(posedge aclk);
    read_busy = 1'b1;
    @(posedge aclk);
    #0.1;
    if (s_axi_aresetn === 1'b1) begin
      s_axi_araddr  = addr;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = rready_early;
      wait_high(AR_READY, $sformatf("ARREADY for %04h", addr), seen);
      #0.1;
      s_axi_arvalid = 1'b0;
      if (seen) wait_high(R_VALID, $sformatf("RVALID for %04h", addr), seen);
      if (seen && !rready_early) begin
        repeat (rready_delay) @(posedge aclk);
        #0.1;
        s_axi_rready = (s_axi_aresetn === 1'b1);
        @(posedge aclk);
        seen = (s_axi_aresetn === 1'b1);
      end
      if (seen) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        done = 1'b1;
      end
      #0.1;
      s_axi_rready = 1'b0;
    end
    read_busy = 1'b0;
  endtask

  // data_lag > 0 presents the data that many cycles after the address, < 0 before it.
  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strobes,
                           output bit [1:0] resp, output bit done, input int data_lag = 0);
    bit address_seen;
    bit data_seen;
    bit seen;
    done = 1'b0;
    resp = 2'b11;
    while (write_busy) @(posedge aclk);
    write_busy = 1'b1;
    @(posedge aclk);
    #0.1;
    if (s_axi_aresetn === 1'b1) begin
      s_axi_bready = 1'b1;
      fork
        begin
          repeat ((data_lag < 0) ? -data_lag : 0) @(posedge aclk);
          #0.1;
          s_axi_awaddr  = addr;
          s_axi_awvalid = (s_axi_aresetn === 1'b1);
          wait_high(AW_READY, $sformatf("AWREADY for %04h", addr), address_seen);
          #0.1;
          s_axi_awvalid = 1'b0;
        end
        begin
          repeat ((data_lag > 0) ? data_lag : 0) @(posedge aclk);
          #0.1;
          s_axi_wdata  = data;
          s_axi_wstrb  = strobes;
          s_axi_wvalid = (s_axi_aresetn === 1'b1);
          wait_high(W_READY, $sformatf("WREADY for %04h", addr), data_seen);
          #0.1;
          s_axi_wvalid = 1'b0;
        end
      join
      if (address_seen && data_seen) begin
        wait_high(B_VALID, $sformatf("BVALID for %04h", addr), seen);
        if (seen) begin
          resp = s_axi_bresp;
          done = 1'b1;
        end
      end
      #0.1;
      s_axi_bready = 1'b0;
    end
    write_busy = 1'b0;
  endtask

  // CHECKED ACCESSES
  task automatic read_word(input bit [15:0] addr, output bit [31:0] data,
                           input bit [1:0] expect_resp = 2'b00);
    bit [1:0] resp;
    bit       done;
    axi_read(addr, data, resp, done);
    if (!done) fail($sformatf("read %04h did not complete", addr));
    else if (resp !== expect_resp)
      fail($sformatf("read %04h answered %0d, expected %0d", addr, resp, expect_resp));
    else if (resp == 2'b10 && data !== '0)
      fail($sformatf("read %04h: SLVERR with data %08h, expected 0", addr, data));
  endtask

  task automatic write_word(input bit [15:0] addr, input bit [31:0] data,
                            input bit [1:0] expect_resp = 2'b00, input bit [3:0] strobes = 4'hF);
    bit [1:0] resp;
    bit       done;
    axi_write(addr, data, strobes, resp, done);
    if (!done) fail($sformatf("write %04h did not complete", addr));
    else if (resp !== expect_resp)
      fail($sformatf("write %04h answered %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic expect_word(input bit [15:0] addr, input bit [31:0] value,
                             input bit [31:0] mask = '1, input string what = "");
    bit [31:0] data;
    read_word(addr, data);
    if (((data ^ value) & mask) != '0)
      fail($sformatf("%s read %04h = %08h, expected %08h under %08h", what, addr, data, value,
                     mask));
  endtask

  task automatic lane_read(input int lane, input bit [5:0] register, output bit [31:0] data,
                           input bit [1:0] expect_resp = 2'b00);
    read_word(lane_address(lane, register), data, expect_resp);
  endtask

  task automatic lane_write(input int lane, input bit [5:0] register, input bit [31:0] data,
                            input bit [1:0] expect_resp = 2'b00);
    write_word(lane_address(lane, register), data, expect_resp);
  endtask

  task automatic top_read(input bit [7:0] offset, output bit [31:0] data);
    read_word({8'h00, offset}, data);
  endtask

  task automatic top_write(input bit [7:0] offset, input bit [31:0] data);
    write_word({8'h00, offset}, data);
  endtask

  // AXI MONITOR
  // One response per access, ready low in reset, SLVERR for accesses that a
  // core reset cut off, and stable responses until taken.
  int  reads_open = 0;
  int  addresses_open = 0;
  int  data_open = 0;
  int  reads_refused = 0;
  int  writes_refused = 0;
  bit  core_reset_seen = 0;
  bit  axi_reset_seen = 0;
  int  core_reset_edges = 2;   // AXI clock edges since core_rst_n fell
  int  axi_reset_edges = 2;    // AXI clock edges since s_axi_aresetn fell
  bit  axi_in_reset_before = 0;
  bit  monitor_paused = 0;
  bit  reset_applied = 0;     // outputs are not judged before the first reset
  bit  r_waiting = 0;
  bit  b_waiting = 0;
  bit [33:0] r_held = 0;
  bit [1:0]  b_held = 0;
  longint    responses = 0;

  always @(negedge core_rst_n) begin
    int writes_open;
    reset_applied   = 1'b1;
    core_reset_seen = 1'b1;
    core_reset_edges = 0;
    writes_open     = (addresses_open < data_open) ? addresses_open : data_open;
    reads_refused   = reads_open - int'(s_axi_rvalid === 1'b1);
    writes_refused  = writes_open - int'(s_axi_bvalid === 1'b1);
  end

  always @(negedge s_axi_aresetn) begin
    reset_applied   = 1'b1;
    axi_reset_seen  = 1'b1;
    axi_reset_edges = 0;
  end

  always @(posedge aclk) begin
    bit in_reset;
    in_reset = (s_axi_aresetn !== 1'b1);
    // Ready comes from registered copies of the resets, so it may still be
    // high at the first AXI clock edge after a reset asserts.
    if (in_reset || axi_reset_seen) begin
      if (axi_reset_edges > 0 && (s_axi_arready === 1'b1 || s_axi_awready === 1'b1 || s_axi_wready === 1'b1))
        fail($sformatf("AXI: a ready is high while the AXI slave is in reset (ready %b%b%b, s_axi_aresetn %b)", s_axi_arready, s_axi_awready, s_axi_wready, s_axi_aresetn));
      if (axi_in_reset_before && (s_axi_rvalid === 1'b1 || s_axi_bvalid === 1'b1))
        fail("AXI: a response is presented while the AXI slave is in reset");
      reads_open     = 0;
      addresses_open = 0;
      data_open      = 0;
      reads_refused  = 0;
      writes_refused = 0;
      r_waiting      = 1'b0;
      b_waiting      = 1'b0;
    end else if (!monitor_paused && reset_applied) begin
      if (core_rst_n !== 1'b1 || core_reset_seen) begin
        if (core_reset_edges > 0 && (s_axi_arready === 1'b1 || s_axi_awready === 1'b1 || s_axi_wready === 1'b1))
          fail($sformatf("AXI: a ready is high while the core is in reset (ready %b%b%b, core_rst_n %b)", s_axi_arready, s_axi_awready, s_axi_wready, core_rst_n));
        // An access taken at the first edge of a core reset must end with SLVERR.
        if (core_reset_edges == 0) begin
          if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
            reads_refused++;
          if ((s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && data_open > addresses_open)
              || (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1 && addresses_open > data_open)
              || (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1))
            writes_refused++;
        end
      end

      // RESPONSES HELD UNTIL TAKEN
      if (r_waiting && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held))
        fail("AXI: a read response changed or vanished before RREADY");
      if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held))
        fail("AXI: a write response changed or vanished before BREADY");
      r_waiting = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
      b_waiting = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
      r_held    = {s_axi_rresp, s_axi_rdata};
      b_held    = s_axi_bresp;

      // ONE RESPONSE PER ACCESS
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) reads_open++;
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) addresses_open++;
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) data_open++;
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        responses++;
        if (reads_open == 0) begin
          fail("AXI: a read response with no read outstanding");
        end else begin
          reads_open--;
          if (reads_refused > 0) begin
            reads_refused--;
            if (s_axi_rresp !== 2'b10 || s_axi_rdata !== '0)
              fail($sformatf("AXI: a read cut off by core reset answered %0d %08h, not SLVERR",
                             s_axi_rresp, s_axi_rdata));
          end
        end
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        responses++;
        if (addresses_open == 0 || data_open == 0) begin
          fail("AXI: a write response with no write outstanding");
        end else begin
          addresses_open--;
          data_open--;
          if (writes_refused > 0) begin
            writes_refused--;
            if (s_axi_bresp !== 2'b10)
              fail($sformatf("AXI: a write cut off by core reset answered %0d, not SLVERR",
                             s_axi_bresp));
          end
        end
      end
      if (reads_open > 1) fail("AXI: more than one read accepted");
      if (addresses_open > 1 || data_open > 1) fail("AXI: more than one write accepted");
    end
    core_reset_seen     = (core_rst_n !== 1'b1);
    axi_reset_seen      = 1'b0;
    if (core_reset_edges < 2) core_reset_edges++;
    if (axi_reset_edges < 2) axi_reset_edges++;
    axi_in_reset_before = in_reset;
  end

  // CFG_CLK EDGES SEEN AT THE PORTS
  // Every AXI output comes from a cfg_clk register, so the outputs move only
  // on the core edges where the bench's AXI clock rises, and never on two
  // core edges in a row (that would be a shortened cfg_clk phase).
  bit [40:0] axi_outputs_before = 0;
  bit        axi_outputs_moved_before = 0;
  bit        aclk_before = 0;
  bit        reset_moved = 0;
  longint    axi_output_moves = 0;

  always @(core_rst_n or s_axi_aresetn) reset_moved = 1'b1;

  always @(posedge core_clk) begin
    bit [40:0] outputs;
    bit        moved;
    bit        aclk_rose;
    outputs   = {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                 s_axi_rdata, s_axi_rresp, s_axi_rvalid};
    moved     = outputs != axi_outputs_before && !reset_moved && core_cycles > 4;
    aclk_rose = aclk === 1'b1 && !aclk_before;
    if (moved) begin
      axi_output_moves++;
      if (axi_outputs_moved_before)
        fail("AXI outputs moved on two core edges in a row: a cfg_clk phase was shortened");
      if (!aclk_rose && !monitor_paused)
        fail("AXI outputs moved on a core edge where the AXI clock did not rise");
    end
    aclk_before              = aclk === 1'b1;
    axi_outputs_moved_before = moved;
    axi_outputs_before       = outputs;
    reset_moved              = 1'b0;
  end
