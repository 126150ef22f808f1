class hist_model;

  localparam int MAX_WORLDS = 256;

  // The four-entry FIFO and the read and write slots hold at most six
  // accepted updates that are not yet applied; eight leaves a margin.
  int unsigned max_unapplied;

  // The bench sees an update when the lane port accepts it but not when the
  // engine applies it, and a clear may overtake waiting updates. Every state
  // that the accepted order allows is kept, and a read keeps those it agrees with.
  hist_world worlds[$];
  bit        world_limit_hit;
  string     last_message;

  function new();
    max_unapplied = 8;
    reset();
  endfunction

  function void reset();
    hist_world first;
    first = new();
    worlds.delete();
    worlds.push_back(first);
    world_limit_hit = 1'b0;
  endfunction

  function bit certain();
    return worlds.size() == 1 && worlds[0].pending.size() == 0;
  endfunction

  // UPDATES
  function void push_pending(hist_update_t update);
    foreach (worlds[w]) begin
      worlds[w].pending.push_back(update);
      if (worlds[w].pending.size() > int'(max_unapplied))
        worlds[w].apply_pending(worlds[w].pending.size() - int'(max_unapplied));
    end
    prune();
  endfunction

  // The engine is known to have applied every accepted update.
  function void commit_all();
    foreach (worlds[w]) worlds[w].apply_pending(worlds[w].pending.size());
    prune();
  endfunction

  function upd_result_e apply_update(hist_update_t update);
    upd_result_e result;
    commit_all();
    result = UPD_APPLIED;
    foreach (worlds[w]) result = worlds[w].apply(update);
    prune();
    return result;
  endfunction

  // A clear runs ahead of updates still waiting, so any number of the
  // pending updates may have been applied before it and lost.
  function void clear();
    hist_world next[$];
    foreach (worlds[w]) begin
      for (int dropped = 0; dropped <= worlds[w].pending.size(); dropped++) begin
        hist_world branch;
        branch = worlds[w].copy();
        for (int n = 0; n < dropped; n++) void'(branch.pending.pop_front());
        branch.clear_ram();
        next.push_back(branch);
      end
    end
    worlds = next;
    prune();
  endfunction

  // READS
  function bit match_read_hits(bit [7:0] bin, bit [31:0] value);
    hist_world next[$];
    foreach (worlds[w]) begin
      for (int applied = 0; applied <= worlds[w].pending.size(); applied++) begin
        hist_world branch;
        bit [31:0] seen;
        branch = worlds[w].copy();
        branch.apply_pending(applied);
        seen = branch.read_hits(bin);
        if (branch.unsure[bin] || seen == value) next.push_back(branch);
      end
    end
    return adopt(next, $sformatf("hits of bin %0d read %0d", bin, value));
  endfunction

  function bit match_read_samples(bit [7:0] bin, bit [31:0] value);
    hist_world next[$];
    foreach (worlds[w]) begin
      int most;
      // a held pair answers without touching the RAM, so no update can show
      most = (worlds[w].hold_valid && worlds[w].hold_bin == bin) ? 0 : worlds[w].pending.size();
      for (int applied = 0; applied <= most; applied++) begin
        hist_world branch;
        bit [31:0] seen;
        branch = worlds[w].copy();
        branch.apply_pending(applied);
        seen = branch.read_samples(bin);
        if (branch.unsure[bin] || seen == value) next.push_back(branch);
      end
    end
    return adopt(next, $sformatf("samples of bin %0d read %0d", bin, value));
  endfunction

  // WRITES
  // The bench must order a bin write after the pending updates it follows
  // (commit_all) or write a bin that no pending update targets.
  function void write_hits(bit [7:0] bin, bit [31:0] data);
    foreach (worlds[w]) worlds[w].write_hits(data);
  endfunction

  function void write_samples(bit [7:0] bin, bit [31:0] data);
    foreach (worlds[w]) worlds[w].write_samples(bin, data);
    prune();
  endfunction

  // VIEWS
  function void peek(bit [7:0] bin, output bit [31:0] hits, output bit [31:0] samples);
    hits    = worlds[0].hits[bin];
    samples = worlds[0].samples[bin];
  endfunction

  // Expected value of a read when the state is certain; the read's effect
  // on the holding register is applied as well.
  function bit [31:0] expect_read(bit [7:0] bin, bit samples_word);
    if (samples_word) return worlds[0].read_samples(bin);
    return worlds[0].read_hits(bin);
  endfunction

  function int unsigned pending_count();
    return worlds[0].pending.size();
  endfunction

  // HOUSEKEEPING
  function bit adopt(hist_world next[$], string what);
    if (next.size() == 0) begin
      last_message = {what, ": no order of the accepted operations gives this value"};
      return 1'b0;
    end
    worlds = next;
    prune();
    last_message = "";
    return 1'b1;
  endfunction

  function void prune();
    hist_world kept[$];
    foreach (worlds[w]) begin
      bit duplicate;
      duplicate = 1'b0;
      foreach (kept[k]) begin
        if (kept[k].same_as(worlds[w])) begin
          duplicate = 1'b1;
          break;
        end
      end
      if (!duplicate) kept.push_back(worlds[w]);
    end
    if (kept.size() > MAX_WORLDS) begin
      world_limit_hit = 1'b1;
      kept = kept[0:MAX_WORLDS-1];
    end
    worlds = kept;
  endfunction

endclass
