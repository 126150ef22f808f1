class frame_align_checker;

  typedef struct {
    longint   cycle;
    bit [3:0] index;
  } strobe_t;

  strobe_t  strobes[$];
  bit [3:0] next_index;
  longint   latency;           // top pin to lane pin, learned from the first pulse
  bit       latency_known;
  longint   last_release_cycle;
  bit [7:0] last_release_lanes;
  bit [7:0] stray_lanes;       // pulses on any other cycle
  string    message;

  function new();
    reset();
  endfunction

  function void reset();
    strobes.delete();
    next_index         = '0;
    latency            = 0;
    latency_known      = 1'b0;
    last_release_cycle = -1;
    last_release_lanes = '0;
    stray_lanes        = '0;
  endfunction

  // Strobe seen at the top's pin; returns the index it carries.
  function bit [3:0] note_strobe(longint cycle);
    strobe_t strobe;
    strobe.cycle = cycle;
    strobe.index = next_index;
    strobes.push_back(strobe);
    next_index++;
    while (strobes.size() > 8) void'(strobes.pop_front());
    return strobe.index;
  endfunction

  // Frame-start pulse of a lane; returns 1 if it falls on the common release
  // cycle of a strobe, and gives that strobe's index.
  function bit note_pulse(int lane, longint cycle, output bit [3:0] index);
    index   = '0;
    message = "";
    if (!latency_known) begin
      for (int s = strobes.size() - 1; s >= 0; s--) begin
        longint gap;
        gap = cycle - strobes[s].cycle - longint'(DESKEW_DELAY);
        if (gap >= 0 && gap < 16) begin
          latency       = gap;
          latency_known = 1'b1;
          break;
        end
      end
      if (!latency_known) begin
        message = $sformatf("lane %0d pulse at %0d follows no strobe", lane, cycle);
        stray_lanes[lane] = 1'b1;
        return 1'b0;
      end
    end
    foreach (strobes[s]) begin
      if (strobes[s].cycle + latency + longint'(DESKEW_DELAY) == cycle) begin
        index = strobes[s].index;
        if (last_release_cycle != cycle) begin
          last_release_cycle = cycle;
          last_release_lanes = '0;
        end
        last_release_lanes[lane] = 1'b1;
        return 1'b1;
      end
    end
    message = $sformatf("lane %0d pulse at %0d is off the common release cycle", lane, cycle);
    stray_lanes[lane] = 1'b1;
    return 1'b0;
  endfunction

  // Release cycle expected for the most recent strobe, or -1.
  function longint expected_release();
    if (!latency_known || strobes.size() == 0) return -1;
    return strobes[$].cycle + latency + longint'(DESKEW_DELAY);
  endfunction

endclass
