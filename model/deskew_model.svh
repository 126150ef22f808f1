class deskew_model;

  typedef enum int {ALIGN_NO, ALIGN_YES, ALIGN_UNKNOWN} align_e;

  // SETTINGS
  int unsigned join_margin;  // strobes closer than this to the buffer's release may be missed
  int unsigned settle;       // cycles that lane_status[1] may lag a release
  int unsigned reset_slack;  // cycles that lane_status[1] may lag the bench's reset estimate

  // STATE
  longint      cycle;
  bit          in_reset;
  longint      reset_end;     // first cycle out of reset
  bit          scheduled;
  longint      release_cycle;
  bit [3:0]    scheduled_index;
  bit          scheduled_sure;
  align_e      aligned;
  longint      aligned_change;
  int unsigned change_slack;
  bit [3:0]    index;         // presented with every word while aligned
  int          pulse_expect;  // this cycle: 0 never, 1 required, 2 allowed
  bit          missed_possible;
  longint      releases;

  function new();
    join_margin = 16;
    settle      = 2;
    reset_slack = 16;
    reset();
  endfunction

  function void reset();
    cycle           = 0;
    in_reset        = 1'b1;
    reset_end       = 0;
    scheduled       = 1'b0;
    release_cycle   = 0;
    scheduled_index = '0;
    scheduled_sure  = 1'b0;
    aligned         = ALIGN_NO;
    aligned_change  = 0;
    change_slack    = reset_slack;
    index           = '0;
    pulse_expect    = 0;
    missed_possible = 1'b0;
    releases        = 0;
  endfunction

  // eb_reset is the bench's estimate of the buffer's reset for this cycle.
  function void step(bit eb_reset, bit frame_strobe, bit [3:0] frame_index);
    cycle++;
    pulse_expect = 0;
    if (eb_reset) begin
      if (!in_reset || aligned != ALIGN_NO) begin
        aligned        = ALIGN_NO;
        aligned_change = cycle;
        change_slack   = reset_slack;
      end
      in_reset  = 1'b1;
      scheduled = 1'b0;
      return;
    end
    if (in_reset) begin
      in_reset  = 1'b0;
      reset_end = cycle;
    end

    // RELEASE
    if (scheduled && cycle == release_cycle) begin
      scheduled = 1'b0;
      if (scheduled_sure) begin
        pulse_expect = 1;
        set_aligned(ALIGN_YES, settle);
        index = scheduled_index;
      end else begin
        pulse_expect = 2;
        set_aligned(ALIGN_UNKNOWN, settle);
      end
    end

    // STROBE
    if (frame_strobe) begin
      scheduled       = 1'b1;
      release_cycle   = cycle + longint'(DESKEW_DELAY);
      scheduled_index = frame_index;
      scheduled_sure  = (cycle - reset_end) >= longint'(join_margin);
    end
  endfunction

  function void set_aligned(align_e value, int unsigned slack);
    if (aligned != value) begin
      aligned        = value;
      aligned_change = cycle;
      change_slack   = slack;
    end
  endfunction

  // Checks lane_status[2] (pulse) and [1] (aligned) for the cycle just stepped.
  function bit check(bit pulse, bit aligned_bit, output string message);
    message = "";
    case (pulse_expect)
      0: if (pulse) message = $sformatf("cycle %0d: frame-start pulse with no release due", cycle);
      1: if (!pulse) message = $sformatf("cycle %0d: release due but no frame-start pulse", cycle);
      default: begin
        if (pulse) begin
          aligned = ALIGN_YES;
          index   = scheduled_index;
        end else begin
          aligned         = ALIGN_NO;
          missed_possible = 1'b1;
        end
        releases += pulse;
      end
    endcase
    if (pulse_expect == 1 && pulse) releases++;
    if (message != "") return 1'b0;

    if (cycle >= aligned_change + longint'(change_slack)) begin
      if (aligned == ALIGN_YES && !aligned_bit)
        message = $sformatf("cycle %0d: lane released a frame but is not aligned", cycle);
      if (aligned == ALIGN_NO && aligned_bit)
        message = $sformatf("cycle %0d: lane aligned without a release", cycle);
    end
    return message == "";
  endfunction

endclass
