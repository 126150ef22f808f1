class kabru_regs_model;

  lane_regmap lanes[LANES];
  hist_model  hist[LANES];
  top_regmap  top;
  string      last_message;

  function new();
    for (int i = 0; i < LANES; i++) begin
      lanes[i] = new();
      hist[i]  = new();
    end
    top = new();
  endfunction

  // Core reset; the engines' clear after it leaves every bin at 0.
  function void reset();
    for (int i = 0; i < LANES; i++) begin
      lanes[i].reset();
      hist[i].reset();
    end
    top.reset();
  endfunction

  // Returns the expected BRESP (0 OKAY, 2 SLVERR).
  function bit [1:0] axi_write(bit [15:0] addr, bit [31:0] wdata, bit [3:0] wstrb);
    addr_decode_t where;
    bit           err;
    if (wstrb != 4'hF) return 2'b10;
    where = decode_addr(addr);
    err   = 1'b0;
    case (where.target)
      T_TOP: begin
        top.write(where.top_offset, wdata, err);
        if (!err && where.top_offset == TR_HIST_CLEAR)
          for (int i = 0; i < LANES; i++) if (wdata[i]) hist[i].clear();
      end
      T_LANE: lanes[where.lane].write(where.reg_addr, wdata, err);
      T_HIST: begin
        if (where.samples_word) hist[where.lane].write_samples(where.bin, wdata);
        else hist[where.lane].write_hits(where.bin, wdata);
      end
      default: err = 1'b1;
    endcase
    return err ? 2'b10 : 2'b00;
  endfunction

  function bit axi_read_check(bit [15:0] addr, bit [31:0] rdata, bit [1:0] rresp);
    addr_decode_t where;
    bit [31:0]    value;
    bit [31:0]    mask;
    bit           err;
    where = decode_addr(addr);
    value = '0;
    mask  = '1;
    err   = 1'b0;
    case (where.target)
      T_TOP:  top.read_expect(where.top_offset, value, mask, err);
      T_LANE: lanes[where.lane].read_expect(where.reg_addr, value, mask, err);
      T_HIST: begin
        bit matched;
        if (rresp != 2'b00) begin
          last_message = $sformatf("read %04h: %0d response from a histogram bin", addr, rresp);
          return 1'b0;
        end
        if (where.samples_word) matched = hist[where.lane].match_read_samples(where.bin, rdata);
        else matched = hist[where.lane].match_read_hits(where.bin, rdata);
        last_message = matched ? "" : $sformatf("read %04h: %s", addr,
                                                hist[where.lane].last_message);
        return matched;
      end
      default: err = 1'b1;
    endcase

    if (err) begin
      if (rresp != 2'b10 || rdata != '0) begin
        last_message = $sformatf("read %04h: expected SLVERR with data 0, got %0d %08h",
                                 addr, rresp, rdata);
        return 1'b0;
      end
      return 1'b1;
    end
    if (rresp != 2'b00 || ((rdata ^ value) & mask) != '0) begin
      last_message = $sformatf("read %04h: expected OKAY %08h under mask %08h, got %0d %08h",
                               addr, value, mask, rresp, rdata);
      return 1'b0;
    end
    last_message = "";
    return 1'b1;
  endfunction

endclass
