// Per-level sample and monitor-hit counts, accumulated over a period and sent as bin updates.
module level_stats (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sequencer view of the presented word
  input  logic        word_valid,
  input  logic        blank,
  input  logic [5:0]  offset,

  // word copy, one cycle after presentation
  input  logic        copy_valid,
  input  logic [63:0] copy_data,
  input  logic [31:0] copy_mon,
  input  logic [3:0]  copy_index,

  input  logic [9:0]  period,            // 16 or more

  output logic        hist_valid,
  input  logic        hist_ready,
  output logic [7:0]  hist_bin,
  output logic [15:0] hist_hits,
  output logic [15:0] hist_samples,
  output logic [3:0]  hist_frame,

  output logic        period_done
);

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++)
      total = total + 4'(bits[i]);
    return total;
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic gate_enable;
  logic group_valid;
  logic total_valid;

  assign gate_enable = !rst_n | word_valid | copy_valid | group_valid | total_valid | hist_valid | period_done;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // WORD TAGS
  // Blanking and offset are taken when the word is presented, so they follow it down the pipeline.
  logic       copy_blank;
  logic [5:0] copy_offset;

  always_ff @(posedge gated_clk) begin
    copy_blank <= blank;
    copy_offset <= offset;
  end

  // GROUP COUNTS
  logic [3:0] sample_group [4][4];   // [level][group]
  logic [3:0] hit_group [4][4];
  logic       group_blank;
  logic [5:0] group_offset;
  logic [3:0] group_index;

  // Counts of blanked words are never summed, so the count registers skip them and
  // only the word tags move on.
  logic group_clk;
  logic total_clk;

  clock_gate u_group_gate (
    .clk         (core_clk),
    .enable      (copy_valid & !copy_blank),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  clock_gate u_total_gate (
    .clk         (core_clk),
    .enable      (group_valid & !group_blank),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int level = 0; level < 4; level++) begin
      for (int g = 0; g < 4; g++) begin
        logic [7:0] match;
        for (int i = 0; i < 8; i++)
          match[i] = copy_data[2*(8*g+i) +: 2] == 2'(level);
        sample_group[level][g] <= count_eight(match);
        hit_group[level][g] <= count_eight(match & copy_mon[8*g +: 8]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    group_blank <= copy_blank;
    group_offset <= copy_offset;
    group_index <= copy_index;
  end

  // WORD TOTALS
  logic [5:0] sample_total [4];
  logic [5:0] hit_total [4];
  logic       total_blank;
  logic [5:0] total_offset;
  logic [3:0] total_index;

  always_ff @(posedge total_clk) begin
    for (int level = 0; level < 4; level++) begin
      sample_total[level] <= 6'(sample_group[level][0]) + 6'(sample_group[level][1])
                           + 6'(sample_group[level][2]) + 6'(sample_group[level][3]);
      hit_total[level] <= 6'(hit_group[level][0]) + 6'(hit_group[level][1])
                        + 6'(hit_group[level][2]) + 6'(hit_group[level][3]);
    end
  end

  always_ff @(posedge gated_clk) begin
    total_blank <= group_blank;
    total_offset <= group_offset;
    total_index <= group_index;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      group_valid <= copy_valid;
      total_valid <= group_valid;
    end
  end

  // PERIOD ACCUMULATION
  logic [15:0] sample_sum [4];
  logic [15:0] hit_sum [4];
  logic [15:0] sample_next [4];
  logic [15:0] hit_next [4];
  logic [9:0]  words_left;            // words to the end of the period, closing word included
  logic        period_full;           // the next word closes the period
  logic        close;

  function automatic logic [15:0] add_saturate(input logic [15:0] sum, input logic [5:0] count);
    logic [16:0] wide;
    wide = 17'(sum) + 17'(count);
    return wide[16] ? 16'hffff : wide[15:0];
  endfunction

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      sample_next[level] = add_saturate(sample_sum[level], sample_total[level]);
      hit_next[level] = add_saturate(hit_sum[level], hit_total[level]);
    end
  end

  // The period runs on past its length while the previous updates wait.
  assign close = total_valid & !total_blank & period_full & !hist_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      words_left <= period;
      period_full <= 1'b0;
    end else if (total_valid) begin
      if (total_blank || close) begin
        words_left <= period;
        period_full <= 1'b0;
      end else if (!period_full) begin
        words_left <= words_left - 10'd1;
        period_full <= words_left == 10'd2;
      end
    end
  end

  // Once cleared, the sums stay at zero through a run of blanked words, with their gate shut.
  logic sums_zero;
  logic sum_clk;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      sums_zero <= 1'b1;
    else if (total_valid)
      sums_zero <= total_blank | close;
  end

  clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (!rst_n | (total_valid & !(total_blank & sums_zero))),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      for (int level = 0; level < 4; level++) begin
        sample_sum[level] <= '0;
        hit_sum[level] <= '0;
      end
    end else if (total_valid) begin
      if (total_blank || close) begin
        for (int level = 0; level < 4; level++) begin
          sample_sum[level] <= '0;
          hit_sum[level] <= '0;
        end
      end else begin
        sample_sum <= sample_next;
        hit_sum <= hit_next;
      end
    end
  end

  // BIN UPDATES
  // Level 0 goes straight to the port registers and levels 1 to 3 wait in slots, so the
  // ports leave from flops and hist_ready only selects between load and hold.
  logic [15:0] sample_slot [1:3];
  logic [15:0] hit_slot [1:3];
  logic [1:0]  level;
  logic [5:0]  update_offset;
  logic        slot_load;
  logic        accept;

  // The slots load on every word that could close the period, blanked or not, to keep the
  // blanking flag off their wide enable.
  assign slot_load = total_valid & period_full & !hist_valid;
  assign accept = hist_valid & hist_ready;

  // Slots and port registers load once a period, so they have gates of their own on core_clk.
  // Each enable implies the block's own gate enable.
  logic slot_clk;
  logic port_clk;

  clock_gate u_slot_gate (
    .clk         (core_clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (!rst_n | slot_load | accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hist_valid <= 1'b0;
      level <= '0;
    end else if (close) begin
      hist_valid <= 1'b1;
      level <= '0;
    end else if (accept) begin
      hist_valid <= level != 2'd3;
      level <= level + 2'd1;
    end
  end

  always_ff @(posedge slot_clk) begin
    for (int slot = 1; slot < 4; slot++) begin
      sample_slot[slot] <= sample_next[slot];
      hit_slot[slot] <= hit_next[slot];
    end
  end

  // Port registers are reset so that no lane output is unknown after reset.
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      update_offset <= '0;
      hist_frame <= '0;
    end else if (slot_load) begin
      update_offset <= total_offset;
      hist_frame <= total_index;
    end
  end

  // The next level's totals are selected ahead of hist_ready, which only enables the load.
  logic [15:0] queued_samples;
  logic [15:0] queued_hits;
  logic        port_load;

  always_comb begin
    queued_samples = sample_slot[3];
    queued_hits = hit_slot[3];
    case (level)
      2'd0: begin
        queued_samples = sample_slot[1];
        queued_hits = hit_slot[1];
      end
      2'd1: begin
        queued_samples = sample_slot[2];
        queued_hits = hit_slot[2];
      end
      default: ;
    endcase
  end

  assign port_load = slot_load | accept;

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      hist_samples <= '0;
      hist_hits <= '0;
    end else if (port_load) begin
      hist_samples <= slot_load ? sample_next[0] : queued_samples;
      hist_hits <= slot_load ? hit_next[0] : queued_hits;
    end
  end

  assign hist_bin = {update_offset, level};

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      period_done <= 1'b0;
    else
      period_done <= close;
  end

endmodule
