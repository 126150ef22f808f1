// Adaptation order, lock recovery and monitor-offset sweep of one lane.
module adapt_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // settings
  input  logic        adapt_en,
  input  logic        sweep_en,
  input  logic [5:0]  offset_setting,
  input  logic [15:0] step_words,
  input  logic [7:0]  settle,             // 32 or more
  input  logic [3:0]  dwell,              // 1 or more

  // lane events
  input  logic        word_valid,
  input  logic        locked,
  input  logic        rx_current,         // the rx side holds a bundle sent since its last reset
  input  logic        ack_event,
  input  logic [5:0]  acked_offset,
  input  logic        period_done,

  output logic [2:0]  state,
  output logic        adapt_done,
  output logic        level_enable,
  output logic        ctle_enable,
  output logic        dfe_enable,
  output logic        stats_blank,
  output logic [5:0]  mon_offset,
  output logic [31:0] sweeps
);

  localparam logic [2:0] IDLE      = 3'd0;
  localparam logic [2:0] LEVEL     = 3'd1;
  localparam logic [2:0] WAIT_LOCK = 3'd2;
  localparam logic [2:0] CTLE      = 3'd3;
  localparam logic [2:0] DFE       = 3'd4;
  localparam logic [2:0] TRACK     = 3'd5;

  // STATE
  // Words are counted in the cycle they are presented, so each state lasts exactly its
  // number of words and the enables can be attached to the words by the LMS bank.
  logic [15:0] step_left;
  logic        step_done;
  logic        step_last;
  logic        step_load;
  logic        step_end;
  logic [2:0]  resume_state;
  logic        resuming;
  logic [7:0]  lock_settle_count;
  logic        lock_ready;
  logic        lock_settled;

  assign step_done = step_left == 16'd0;
  assign step_last = step_left == 16'd1;
  assign step_end = step_done | (word_valid & step_last);
  assign lock_ready = locked & rx_current;
  assign lock_settled = !resuming | (lock_settle_count >= settle);

  always_comb begin
    step_load = 1'b0;
    case (state)
      IDLE:
        step_load = 1'b1;
      LEVEL:
        step_load = step_end;
      WAIT_LOCK:
        step_load = !resuming && lock_ready;
      CTLE:
        step_load = locked && step_end;
      default: ;
    endcase
  end

  // The words left in a state are kept in WAIT_LOCK, so an interrupted state resumes where it stopped.
  always_ff @(posedge clk) begin
    if (!rst_n)
      step_left <= '0;
    else if (step_load)
      step_left <= step_words;
    else if (word_valid && !step_done && state != WAIT_LOCK)
      step_left <= step_left - 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !lock_ready)
      lock_settle_count <= '0;
    else if (word_valid && !lock_settled)
      lock_settle_count <= lock_settle_count + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      adapt_done <= 1'b0;
      resume_state <= CTLE;
      resuming <= 1'b0;
    end else if (!adapt_en) begin
      state <= IDLE;
      adapt_done <= 1'b0;
      resuming <= 1'b0;
    end else begin
      case (state)
        IDLE:
          state <= LEVEL;

        LEVEL:
          if (step_end) begin
            state <= WAIT_LOCK;
            resume_state <= CTLE;
            resuming <= 1'b0;
          end

        WAIT_LOCK:
          if (lock_ready && lock_settled) begin
            state <= resume_state;
            resuming <= 1'b0;
          end

        CTLE, DFE, TRACK:
          if (!locked) begin
            state <= WAIT_LOCK;
            resume_state <= state;
            resuming <= 1'b1;
          end else if (state == CTLE && step_end) begin
            state <= DFE;
          end else if (state == DFE && step_end) begin
            state <= TRACK;
            adapt_done <= 1'b1;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

  assign level_enable = state != IDLE;
  assign ctle_enable = state == CTLE || state == TRACK;
  assign dfe_enable = state == DFE || state == TRACK;

  // MONITOR OFFSET SWEEP
  logic [5:0] sweep_offset;
  logic [3:0] dwell_count;
  logic       stats_running;

  always_ff @(posedge clk) begin
    if (!rst_n || !sweep_en) begin
      sweep_offset <= '0;
      dwell_count <= '0;
    end else if (period_done && stats_running) begin
      if (dwell_count + 4'd1 >= dwell) begin
        dwell_count <= '0;
        sweep_offset <= sweep_offset + 6'd1;
      end else begin
        dwell_count <= dwell_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sweeps <= '0;
    else if (sweep_en && period_done && stats_running && dwell_count + 4'd1 >= dwell && sweep_offset == 6'd63)
      sweeps <= sweeps + 32'd1;
  end

  assign mon_offset = sweep_en ? sweep_offset : offset_setting;

  // OFFSET SETTLING
  // Words in flight were sampled at the old offset, so statistics wait for the acknowledge
  // of the new offset and then for the settle count.
  logic [5:0] last_offset;
  logic       offset_changed;
  logic       offset_wait;
  logic [7:0] offset_settle_count;
  logic       offset_settled;

  assign offset_changed = mon_offset != last_offset;
  assign offset_settled = !offset_wait && offset_settle_count >= settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_offset <= '0;
      offset_wait <= 1'b1;
      offset_settle_count <= '0;
    end else begin
      last_offset <= mon_offset;
      if (offset_changed) begin
        offset_wait <= 1'b1;
        offset_settle_count <= '0;
      end else if (offset_wait) begin
        if (ack_event && acked_offset == mon_offset)
          offset_wait <= 1'b0;
      end else if (word_valid && !offset_settled) begin
        offset_settle_count <= offset_settle_count + 8'd1;
      end
    end
  end

  assign stats_running = state == TRACK && offset_settled && !offset_changed;
  assign stats_blank = !stats_running;

endmodule
