class cfg_phase_model;

  bit     sample;           // cfg_phase register
  bit     cfg_clk;          // divider output
  bit     mismatch;         // sample and cfg_clk differ after this edge
  bit     mismatch_sticky;  // PHASE_MISMATCH
  int     known_edges;      // both registers are defined from the second edge
  longint mismatches;

  function new();
    sample          = 1'b0;
    cfg_clk         = 1'b0;
    mismatch        = 1'b0;
    mismatch_sticky = 1'b0;
    known_edges     = 0;
    mismatches      = 0;
  endfunction

  function bit known();
    return known_edges >= 2;
  endfunction

  // One core_clk edge with the cfg_phase pin level just before it. The
  // divider and its sample register are never reset.
  function void step(bit cfg_phase_pin, bit core_in_reset);
    bit found;
    found = known() && (sample != cfg_clk);
    if (core_in_reset) mismatch_sticky = 1'b0;
    else if (found) mismatch_sticky = 1'b1;
    if (found) mismatches++;

    cfg_clk = !sample;
    sample  = cfg_phase_pin;
    if (known_edges < 2) known_edges++;
    mismatch = known() && (sample != cfg_clk);
  endfunction

  function void clear_sticky();
    mismatch_sticky = 1'b0;
  endfunction

endclass
