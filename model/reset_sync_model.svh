class reset_sync_model;

  bit stage1;
  bit stage2;

  function new();
    reset();
  endfunction

  function void reset();
    stage1 = 1'b0;
    stage2 = 1'b0;
  endfunction

  // Takes the pin level just before the edge and returns 1 while the domain's
  // registers are held, which lasts until the second edge after the pin rises.
  function bit step(bit pin_n);
    bit in_reset;
    in_reset = !pin_n || !stage2;
    if (!pin_n) begin
      stage1 = 1'b0;
      stage2 = 1'b0;
    end else begin
      stage2 = stage1;
      stage1 = 1'b1;
    end
    return in_reset;
  endfunction

endclass
