// Histogram of one lane: update FIFO and read-modify-write of the bins in its SRAM.
module hist_engine
  import kabru_pkg::*;
(
  input  logic                      clk,            // core_clk
  input  logic                      rst_n,
  input  logic                      scan_en,

  // UPDATES FROM THE LANE
  input  logic                      hist_valid,
  output logic                      hist_ready,
  input  logic [BIN_BITS-1:0]       hist_bin,
  input  logic [COUNT_BITS-1:0]     hist_hits,
  input  logic [COUNT_BITS-1:0]     hist_samples,
  input  logic [INDEX_BITS-1:0]     hist_frame,

  // REGISTER BUS
  // reg_we, reg_addr and reg_wdata are held from the request until its acknowledge.
  input  logic                      reg_req,
  input  logic                      reg_we,
  input  logic [HIST_ADDR_BITS-1:0] reg_addr,       // {bin, word}
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  // CONTROL
  input  logic                      clear_start,
  output logic                      clear_busy,
  output logic [INDEX_BITS-1:0]     last_frame
);

  localparam int FIFO_DEPTH = 4;
  localparam int BINS       = 2 ** BIN_BITS;

  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_READ   = 2'd2;
  localparam logic [1:0] KIND_WRITE  = 2'd3;

  // ENGINE CLOCK GATE
  // Every gate of the engine has the synchronized reset in its enable, so a reset
  // reaches the registers behind it.
  logic gclk;
  logic active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | hist_valid | reg_req | clear_start | active),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // STATE
  typedef struct packed {
    logic [BIN_BITS-1:0]   bin;
    logic [COUNT_BITS-1:0] samples;
    logic [COUNT_BITS-1:0] hits;
  } update_t;

  update_t             fifo [FIFO_DEPTH];  // entries, behind one gate each
  logic [2:0]          write_ptr;          // next free entry
  logic [2:0]          issue_ptr;          // next update to issue
  logic [2:0]          retire_ptr;         // oldest update not yet written
  logic [3:0]          retire_select;      // retire_ptr, one-hot
  logic                update_waiting;     // write_ptr != issue_ptr
  logic [BIN_BITS-1:0] head_bin;           // bin of the next update to issue

  logic                ram_enable;         // SRAM input registers
  logic                ram_write;
  logic [BIN_BITS-1:0] ram_addr;
  logic [63:0]         ram_wdata;
  logic [63:0]         ram_rdata;

  logic                a_valid;            // access at the SRAM, bin in ram_addr
  logic [1:0]          a_kind;
  logic                b_valid;            // SRAM read data on its pins
  logic [1:0]          b_kind;
  logic [BIN_BITS-1:0] b_bin;
  logic                c_valid;            // read data registered, new value formed
  logic [1:0]          c_kind;
  logic [BIN_BITS-1:0] c_bin;
  logic                bypass;             // newest value of c_bin is in ram_wdata
  logic                c_stores;           // stage c writes the SRAM
  logic [63:0]         read_word;

  logic                reg_pending;
  logic                reg_issued;
  logic                reg_word;           // 0 hits, 1 samples
  logic [BIN_BITS-1:0] reg_bin;

  logic                hold_valid;         // samples kept by a hits read
  logic [BIN_BITS-1:0] hold_bin;
  logic [31:0]         hold_samples;
  logic [31:0]         write_hold;         // hits written, waiting for the samples write

  logic                clear_pending;
  logic                clear_active;
  logic [BIN_BITS-1:0] clear_addr;

  assign reg_word   = reg_addr[0];
  assign reg_bin    = reg_addr[HIST_ADDR_BITS-1:1];
  assign clear_busy = clear_pending | clear_active;

  assign active = (write_ptr != retire_ptr) | a_valid | b_valid | c_valid | ram_enable
                  | clear_busy | reg_pending | reg_ack;

  // UPDATE FIFO
  // An entry stays in the FIFO until its update is written, so the stages carry
  // no counts. At most three updates are in flight, one RMW every two slots.
  logic                  push;
  logic                  issue_update;
  logic                  retire;
  logic [2:0]            waiting_count;
  logic [2:0]            next_waiting_count;
  logic [BIN_BITS-1:0]   second_bin;
  logic [COUNT_BITS-1:0] retire_hits;
  logic [COUNT_BITS-1:0] retire_samples;

  assign hist_ready = rst_n & ((write_ptr - retire_ptr) != 3'(FIFO_DEPTH)) & ~clear_busy;
  assign push       = hist_valid & hist_ready;

  always_comb begin
    retire_hits    = '0;
    retire_samples = '0;
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      retire_hits    = retire_hits | (retire_select[k] ? fifo[k].hits : '0);
      retire_samples = retire_samples | (retire_select[k] ? fifo[k].samples : '0);
    end
  end

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : gen_entry
    logic    entry_clk;
    update_t entry;

    clock_gate u_entry_gate (
      .clk         (gclk),
      .enable      (~rst_n | (push & (write_ptr[1:0] == 2'(k)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= '{bin: hist_bin, samples: hist_samples, hits: hist_hits};

    assign fifo[k] = entry;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_ptr     <= '0;
      issue_ptr     <= '0;
      retire_ptr    <= '0;
      retire_select <= 4'b0001;
      last_frame    <= '0;
    end else begin
      if (push) begin
        write_ptr  <= write_ptr + 1'b1;
        last_frame <= hist_frame;
      end
      if (issue_update)
        issue_ptr <= issue_ptr + 1'b1;
      if (retire) begin
        retire_ptr    <= retire_ptr + 1'b1;
        retire_select <= {retire_select[2:0], retire_select[3]};
      end
    end
  end

  // NEXT UPDATE
  // The bin of the next update and whether one waits are kept in registers, so
  // the issue decision starts from flops and not from the FIFO's read mux.
  assign waiting_count      = write_ptr - issue_ptr;
  assign next_waiting_count = waiting_count + 3'(push) - 3'(issue_update);
  assign second_bin         = fifo[2'(issue_ptr[1:0] + 2'd1)].bin;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      update_waiting <= 1'b0;
    else
      update_waiting <= next_waiting_count != '0;
  end

  always_ff @(posedge gclk) begin
    if (issue_update)
      head_bin <= (waiting_count >= 3'd2) ? second_bin : hist_bin;
    else if (waiting_count == '0)
      head_bin <= hist_bin;
  end

  // ISSUE
  // The write of an access issued in slot t takes slot t+3. An access to the bin
  // whose write is still two slots away would read the SRAM before that write and
  // after the bypass point has passed, so it waits one slot. Register accesses are
  // issued only while no update waits.
  logic                c_writes;
  logic                b_writes;
  logic                slot_free;
  logic                reg_direct;
  logic                reg_waiting;
  logic [BIN_BITS-1:0] issue_bin;
  logic                update_hazard;
  logic                reg_hazard;
  logic                issue_reg;

  assign c_writes  = c_valid & (c_kind != KIND_READ);
  assign b_writes  = b_valid & (b_kind != KIND_READ);
  assign slot_free = ~c_writes & ~clear_busy;

  // A hits write and a samples read of the held bin need no SRAM slot.
  assign reg_direct  = reg_we ? ~reg_word : (reg_word & hold_valid & (hold_bin == reg_bin));
  assign reg_waiting = reg_pending & ~reg_issued & ~reg_direct & ~update_waiting;

  assign issue_bin     = update_waiting ? head_bin : reg_bin;
  assign update_hazard = b_writes & (b_bin == head_bin);
  assign reg_hazard    = b_writes & (b_bin == reg_bin);
  assign issue_update  = slot_free & update_waiting & ~update_hazard;
  assign issue_reg     = slot_free & reg_waiting & ~reg_hazard;
  assign retire        = c_valid & (c_kind == KIND_UPDATE);

  // PIPELINE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      a_valid <= issue_update | issue_reg;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_update)
      a_kind <= KIND_UPDATE;
    else if (issue_reg)
      a_kind <= reg_we ? KIND_WRITE : KIND_READ;
    if (a_valid) begin
      b_kind <= a_kind;
      b_bin  <= ram_addr;
    end
    if (b_valid) begin
      c_kind <= b_kind;
      c_bin  <= b_bin;
      bypass <= c_stores & (c_bin == b_bin);
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (gclk),
    .enable      (~rst_n | (b_valid & (b_kind != KIND_WRITE))),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_word <= ram_rdata;

  // READ-MODIFY-WRITE
  // The bin's newest value is the write now at the SRAM inputs when it is to the
  // same bin, else the registered read data. That write is the one formed in
  // stage c a cycle earlier, so the compare is made then and registered.
  // An update that would carry the sample count out of 32 bits is dropped. Its
  // write slot stays idle and is no bypass source, so the bin keeps its value.
  logic [63:0] current;
  logic [16:0] samples_low;
  logic [16:0] samples_high;
  logic [31:0] samples_sum;
  logic [16:0] hits_low;
  logic [15:0] hits_sum_high;
  logic [31:0] hits_sum;
  logic        saturated;
  logic [63:0] result;

  assign current = bypass ? ram_wdata : read_word;

  // The increments are 16 bits wide, so each upper half only increments. It is
  // formed beside the lower add and selected by its carry.
  assign samples_low   = {1'b0, current[47:32]} + {1'b0, retire_samples};
  assign samples_high  = {1'b0, current[63:48]} + 17'd1;
  assign samples_sum   = {samples_low[16] ? samples_high[15:0] : current[63:48], samples_low[15:0]};
  assign hits_low      = {1'b0, current[15:0]} + {1'b0, retire_hits};
  assign hits_sum_high = current[31:16] + 16'd1;
  assign hits_sum      = {hits_low[16] ? hits_sum_high : current[31:16], hits_low[15:0]};
  assign saturated     = (c_kind == KIND_UPDATE) & samples_low[16] & samples_high[16];
  assign c_stores      = c_writes & ~saturated;
  assign result        = (c_kind == KIND_WRITE) ? {reg_wdata, write_hold} : {samples_sum, hits_sum};

  // SRAM INPUTS
  // The address takes the candidate bin whether or not it is issued, because it
  // matters only with ram_enable or a_valid, so the issue decision drives no
  // address mux.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else if (c_writes) begin
      ram_enable <= c_stores;
      ram_write  <= c_stores;
    end else if (clear_active) begin
      ram_enable <= 1'b1;
      ram_write  <= 1'b1;
    end else begin
      ram_enable <= issue_update | (issue_reg & ~reg_we);
      ram_write  <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (c_writes)
      ram_addr <= c_bin;
    else if (clear_active)
      ram_addr <= clear_addr;
    else
      ram_addr <= issue_bin;
  end

  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk         (gclk),
    .enable      (~rst_n | c_writes | clear_active),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  // The clear never meets a write of the pipeline, because it starts only once the
  // pipeline is empty and nothing is issued while it runs.
  always_ff @(posedge wdata_clk)
    ram_wdata <= c_writes ? result : '0;

  hist_ram u_ram (
    .clk    (gclk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // CLEAR
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clear_active  <= 1'b0;
      clear_addr    <= '0;
    end else begin
      if (clear_active) begin
        clear_addr <= clear_addr + 1'b1;
        if (clear_addr == BIN_BITS'(BINS - 1))
          clear_active <= 1'b0;
      end else if (clear_pending & ~a_valid & ~b_valid & ~c_valid) begin
        clear_active  <= 1'b1;
        clear_pending <= 1'b0;
        clear_addr    <= '0;
      end
      if (clear_start)
        clear_pending <= 1'b1;
    end
  end

  // REGISTER ACCESS
  logic direct_done;
  logic reg_done;

  assign direct_done = reg_pending & ~reg_issued & reg_direct & ~clear_busy;
  assign reg_done    = c_valid & (c_kind != KIND_UPDATE);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
      reg_issued  <= 1'b0;
    end else if (reg_req) begin
      reg_pending <= 1'b1;
      reg_issued  <= 1'b0;
    end else if (direct_done | reg_done) begin
      reg_pending <= 1'b0;
      reg_issued  <= 1'b0;
    end else if (issue_reg) begin
      reg_issued <= 1'b1;
    end
  end

  // HOLDING REGISTERS
  logic hits_read_done;
  logic samples_write_done;
  logic hold_clk;
  logic write_hold_clk;

  assign hits_read_done     = reg_done & (c_kind == KIND_READ) & ~reg_word;
  assign samples_write_done = reg_done & (c_kind == KIND_WRITE);

  always_ff @(posedge gclk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (hits_read_done)
      hold_valid <= 1'b1;
    else if (direct_done & ~reg_we)
      hold_valid <= 1'b0;
  end

  clock_gate u_hold_gate (
    .clk         (gclk),
    .enable      (~rst_n | hits_read_done),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_bin     <= c_bin;
    hold_samples <= current[63:32];
  end

  clock_gate u_write_hold_gate (
    .clk         (gclk),
    .enable      (~rst_n | (direct_done & reg_we) | samples_write_done),
    .test_enable (scan_en),
    .gated_clk   (write_hold_clk)
  );

  always_ff @(posedge write_hold_clk)
    write_hold <= (rst_n & direct_done & reg_we) ? reg_wdata : '0;

  // ANSWER
  logic rdata_clk;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= direct_done | reg_done;
  end

  clock_gate u_rdata_gate (
    .clk         (gclk),
    .enable      (~rst_n | direct_done | reg_done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reg_we | ~rst_n)
      reg_rdata <= '0;
    else if (direct_done)
      reg_rdata <= hold_samples;
    else
      reg_rdata <= reg_word ? current[63:32] : current[31:0];
  end

endmodule
