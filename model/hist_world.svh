class hist_world;

  bit [31:0]    hits[256];
  bit [31:0]    samples[256];
  bit           unsure[256];   // hits wrapped after a write made them exceed samples
  hist_update_t pending[$];    // accepted at the lane port, not yet applied here
  bit           hold_valid;
  bit [7:0]     hold_bin;
  bit [31:0]    hold_samples;
  bit [31:0]    write_hold;
  int unsigned  saturations;

  function new();
    reset();
  endfunction

  function void reset();
    clear_ram();
    pending.delete();
    hold_valid   = 1'b0;
    hold_bin     = '0;
    hold_samples = '0;
    write_hold   = '0;
    saturations  = 0;
  endfunction

  function void clear_ram();
    for (int b = 0; b < 256; b++) begin
      hits[b]    = '0;
      samples[b] = '0;
      unsure[b]  = 1'b0;
    end
  endfunction

  function hist_world copy();
    hist_world other;
    other              = new();
    other.hits         = hits;
    other.samples      = samples;
    other.unsure       = unsure;
    other.pending      = pending;
    other.hold_valid   = hold_valid;
    other.hold_bin     = hold_bin;
    other.hold_samples = hold_samples;
    other.write_hold   = write_hold;
    other.saturations  = saturations;
    return other;
  endfunction

  function bit same_as(hist_world other);
    if (pending.size() != other.pending.size()) return 1'b0;
    if (hold_valid != other.hold_valid || write_hold != other.write_hold) return 1'b0;
    if (hold_valid && (hold_bin != other.hold_bin || hold_samples != other.hold_samples))
      return 1'b0;
    for (int b = 0; b < 256; b++)
      if (hits[b] != other.hits[b] || samples[b] != other.samples[b] ||
          unsure[b] != other.unsure[b])
        return 1'b0;
    return 1'b1;
  endfunction

  // Read-modify-write of one update. Hits and samples move together: an
  // update that would carry the samples past 2^32-1 leaves the bin alone.
  function upd_result_e apply(hist_update_t update);
    longint unsigned new_samples;
    longint unsigned new_hits;
    new_samples = longint'(samples[update.bin]) + longint'(update.samples);
    new_hits    = longint'(hits[update.bin]) + longint'(update.hits);
    if (new_samples > 64'h0000_0000_FFFF_FFFF) begin
      saturations++;
      return UPD_SATURATED;
    end
    samples[update.bin] = new_samples[31:0];
    hits[update.bin]    = new_hits[31:0];
    if (new_hits > 64'h0000_0000_FFFF_FFFF) begin
      unsure[update.bin] = 1'b1;
      return UPD_HITS_WRAP;
    end
    return UPD_APPLIED;
  endfunction

  function void apply_pending(int count);
    for (int n = 0; n < count && pending.size() > 0; n++) begin
      void'(apply(pending.pop_front()));
    end
  endfunction

  // REGISTER ACCESSES
  function bit [31:0] read_hits(bit [7:0] bin);
    hold_valid   = 1'b1;
    hold_bin     = bin;
    hold_samples = samples[bin];
    return hits[bin];
  endfunction

  function bit [31:0] read_samples(bit [7:0] bin);
    if (hold_valid && hold_bin == bin) begin
      hold_valid = 1'b0;
      return hold_samples;
    end
    return samples[bin];
  endfunction

  function void write_hits(bit [31:0] data);
    write_hold = data;
  endfunction

  function void write_samples(bit [7:0] bin, bit [31:0] data);
    samples[bin] = data;
    hits[bin]    = write_hold;
    unsure[bin]  = 1'b0;
    write_hold   = '0;
  endfunction

endclass
