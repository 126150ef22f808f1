class top_regmap;

  // STATE THE BENCH KEEPS
  bit        phase_mismatch;        // PHASE_MISMATCH as the bench expects it
  bit        phase_mismatch_known;  // 0 while the bit may have changed unseen
  bit [3:0]  next_index;            // index of the next strobe
  bit [7:0]  frame_sticky;          // FRAME[31:24] bits known to be set
  bit [31:0] hist_clear;

  function new();
    reset();
  endfunction

  function void reset();
    phase_mismatch       = 1'b0;
    phase_mismatch_known = 1'b1;
    next_index           = '0;
    frame_sticky         = '0;
    hist_clear           = '0;
  endfunction

  function void note_strobe();
    next_index++;
  endfunction

  // MAP
  static function bit exists(bit [7:0] offset);
    return offset[1:0] == 2'b00 && offset <= TR_HIST_FRAME;
  endfunction

  static function access_e access(bit [7:0] offset);
    case (offset)
      TR_ID,
      TR_CONFIG,
      TR_LANE_STATUS,
      TR_HIST_FRAME: return ACC_RO;
      TR_STATUS:     return ACC_W1C;
      TR_FRAME:      return ACC_RO;   // except [31:24], which is W1C
      TR_HIST_CLEAR: return ACC_RW;
      default:       return ACC_NONE;
    endcase
  endfunction

  static function bit [31:0] reset_value(bit [7:0] offset);
    case (offset)
      TR_ID:     return TOP_ID;
      TR_CONFIG: return TOP_CONFIG;
      default:   return '0;
    endcase
  endfunction

  static function string name(bit [7:0] offset);
    case (offset)
      TR_ID:          return "ID";
      TR_CONFIG:      return "CONFIG";
      TR_STATUS:      return "STATUS";
      TR_FRAME:       return "FRAME";
      TR_LANE_STATUS: return "LANE_STATUS";
      TR_HIST_CLEAR:  return "HIST_CLEAR";
      TR_HIST_FRAME:  return "HIST_FRAME";
      default:        return $sformatf("UNDEFINED_%02h", offset);
    endcase
  endfunction

  // ACCESSES
  // FRAME is read-only but carries a W1C field, so a write to it is
  // accepted and clears sticky bits; the other read-only registers refuse it.
  function void write(bit [7:0] offset, bit [31:0] wdata, output bit err);
    err = 1'b0;
    case (offset)
      TR_STATUS: begin
        if (wdata[0]) phase_mismatch = 1'b0;
      end
      TR_FRAME:      frame_sticky = frame_sticky & ~wdata[31:24];
      TR_HIST_CLEAR: hist_clear   = wdata & 32'h0000_00FF;
      default:       err = 1'b1;
    endcase
  endfunction

  function void read_expect(bit [7:0] offset, output bit [31:0] value, output bit [31:0] mask,
                            output bit err);
    err   = 1'b0;
    value = '0;
    mask  = '1;
    case (offset)
      TR_ID:     value = TOP_ID;
      TR_CONFIG: value = TOP_CONFIG;
      TR_STATUS: begin
        value[0] = phase_mismatch;
        mask[0]  = phase_mismatch_known;
      end
      TR_FRAME: begin
        value[3:0]   = next_index;
        value[31:24] = frame_sticky;
        mask[23:16]  = '0;
        mask[31:24]  = frame_sticky;
      end
      TR_LANE_STATUS: mask[15:0] = '0;
      TR_HIST_CLEAR:  mask[7:0]  = '0;
      TR_HIST_FRAME:  mask       = '0;
      default:        err        = 1'b1;
    endcase
  endfunction

endclass
