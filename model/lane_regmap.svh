class lane_regmap;

  // STORED REGISTERS
  bit [31:0] ctrl;
  bit [31:0] cdr_cfg;
  bit [31:0] lock_cfg;
  bit [31:0] lms_step;
  bit [31:0] seq_cfg;
  bit [31:0] stats_cfg;
  bit [31:0] mon_offset_reg;
  bit [1:0]  errors;          // bits the bench knows to be set
  lms_model  lms;

  // CONDITIONS THE BENCH SUPPLIES
  bit rx_unavailable;         // rx_clk stopped or buffer in reset
  bit adapting;               // an integrator may run although ADAPT_EN is clear

  function new();
    lms            = new();
    rx_unavailable = 1'b0;
    reset();
  endfunction

  function void reset();
    ctrl           = '0;
    cdr_cfg        = LANE_CDR_CFG_RESET;
    lock_cfg       = LANE_LOCK_CFG_RESET;
    lms_step       = LANE_LMS_STEP_RESET;
    seq_cfg        = LANE_SEQ_CFG_RESET;
    stats_cfg      = LANE_STATS_CFG_RESET;
    mon_offset_reg = '0;
    errors         = '0;
    adapting       = 1'b0;
    lms.reset();
  endfunction

  // MAP
  // Integrator behind a weight address, or -1.
  static function int weight_index(bit [5:0] addr);
    if (addr == LR_ELEVEL) return I_ELEVEL;
    if (addr == LR_CTLE) return I_CTLE;
    if (addr >= LR_THRESH0 && addr <= LR_THRESH0 + 2) return I_THRESH0 + int'(addr) - int'(LR_THRESH0);
    if (addr >= LR_DFE1 && addr < LR_DFE1 + 6'(DFE_TAPS)) return int'(addr) - int'(LR_DFE1);
    return -1;
  endfunction

  static function bit exists(bit [5:0] addr);
    if (addr <= LR_MON_OFFSET) return 1'b1;
    if (weight_index(addr) >= 0) return 1'b1;
    return addr >= LR_STATUS && addr <= LR_FRAME_WORDS;
  endfunction

  static function access_e access(bit [5:0] addr);
    if (!exists(addr)) return ACC_NONE;
    if (addr == LR_ERRORS) return ACC_W1C;
    if (addr >= LR_STATUS) return ACC_RO;
    return ACC_RW;
  endfunction

  static function bit [31:0] write_mask(bit [5:0] addr);
    case (addr)
      LR_CTRL:       return 32'h0000_0003;
      LR_CDR_CFG:    return 32'h0000_1F1F;
      LR_LOCK_CFG:   return 32'h0000_0FFF;
      LR_LMS_STEP:   return 32'h0000_FFFF;
      LR_SEQ_CFG:    return 32'h0000_FFFF;
      LR_STATS_CFG:  return 32'h0FFF_03FF;
      LR_MON_OFFSET: return 32'h0000_003F;
      LR_ERRORS:     return 32'h0000_0003;
      default: begin
        if (weight_index(addr) >= 0) return (32'd1 << weight_bits(weight_index(addr))) - 1;
        return '0;
      end
    endcase
  endfunction

  static function bit [31:0] reset_value(bit [5:0] addr);
    case (addr)
      LR_CDR_CFG:   return LANE_CDR_CFG_RESET;
      LR_LOCK_CFG:  return LANE_LOCK_CFG_RESET;
      LR_LMS_STEP:  return LANE_LMS_STEP_RESET;
      LR_SEQ_CFG:   return LANE_SEQ_CFG_RESET;
      LR_STATS_CFG: return LANE_STATS_CFG_RESET;
      default: begin
        if (weight_index(addr) >= 0)
          return weight_encode(weight_index(addr), weight_reset(weight_index(addr)));
        return '0;
      end
    endcase
  endfunction

  static function string name(bit [5:0] addr);
    case (addr)
      LR_CTRL:        return "CTRL";
      LR_CDR_CFG:     return "CDR_CFG";
      LR_LOCK_CFG:    return "LOCK_CFG";
      LR_LMS_STEP:    return "LMS_STEP";
      LR_SEQ_CFG:     return "SEQ_CFG";
      LR_STATS_CFG:   return "STATS_CFG";
      LR_MON_OFFSET:  return "MON_OFFSET";
      LR_ELEVEL:      return "ELEVEL";
      LR_CTLE:        return "CTLE";
      LR_STATUS:      return "STATUS";
      LR_RX_STATUS:   return "RX_STATUS";
      LR_ERRORS:      return "ERRORS";
      LR_WORDS:       return "WORDS";
      LR_SWEEPS:      return "SWEEPS";
      LR_FRAME_WORDS: return "FRAME_WORDS";
      default: begin
        if (addr >= LR_THRESH0 && addr <= LR_THRESH0 + 2)
          return $sformatf("THRESH%0d", addr - LR_THRESH0);
        if (addr >= LR_DFE1 && addr < LR_DFE1 + 8) return $sformatf("DFE%0d", addr - LR_DFE1 + 1);
        return $sformatf("UNDEFINED_%02h", addr);
      end
    endcase
  endfunction

  // ACCESSES
  function void write(bit [5:0] addr, bit [31:0] wdata, output bit err);
    bit [31:0] value;
    err   = 1'b0;
    value = wdata & write_mask(addr);
    case (access(addr))
      ACC_NONE,
      ACC_RO: begin
        err = 1'b1;
      end
      ACC_W1C: begin
        errors = errors & ~value[1:0];
      end
      default: begin
        if (weight_index(addr) >= 0) lms.write_weight_reg(weight_index(addr), wdata);
        else begin
          case (addr)
            LR_CTRL:       ctrl           = value;
            LR_CDR_CFG:    cdr_cfg        = value;
            LR_LOCK_CFG:   lock_cfg       = value;
            LR_LMS_STEP:   lms_step       = value;
            LR_SEQ_CFG:    seq_cfg        = value;
            LR_STATS_CFG:  stats_cfg      = value;
            LR_MON_OFFSET: mon_offset_reg = value;
            default: ;
          endcase
        end
      end
    endcase
  endfunction

  // Expected read; only the bits set in mask are defined by the model.
  function void read_expect(bit [5:0] addr, output bit [31:0] value, output bit [31:0] mask,
                            output bit err);
    err   = 1'b0;
    value = '0;
    mask  = '1;
    if (!exists(addr) || (addr == LR_RX_STATUS && rx_unavailable)) begin
      err = 1'b1;
      return;
    end
    if (weight_index(addr) >= 0) begin
      int i;
      i     = weight_index(addr);
      value = lms.weight_reg(i);
      if (adapt_en() || adapting) mask = weight_signed(i) ? '0 : ~write_mask(addr);
      return;
    end
    case (addr)
      LR_CTRL:       value = ctrl;
      LR_CDR_CFG:    value = cdr_cfg;
      LR_LOCK_CFG:   value = lock_cfg;
      LR_LMS_STEP:   value = lms_step;
      LR_SEQ_CFG:    value = seq_cfg;
      LR_STATS_CFG:  value = stats_cfg;
      LR_MON_OFFSET: begin
        value = mon_offset_reg;
        if (sweep_en()) mask = ~32'h3F;
      end
      LR_STATUS:     mask = 32'hFFFF_FF00;
      LR_RX_STATUS:  mask = 32'hFFFF_FFFE;
      LR_ERRORS: begin
        value = 32'(errors);
        mask  = {{30{1'b1}}, errors};  // a known bit reads 1, others may have been set since
      end
      default:       mask = '0;
    endcase
  endfunction

  // DECODED FIELDS
  function bit adapt_en();
    return ctrl[0];
  endfunction

  function bit sweep_en();
    return ctrl[1];
  endfunction

  function int unsigned kp();
    return gain_shift(cdr_cfg[4:0]);
  endfunction

  function int unsigned ki();
    return gain_shift(cdr_cfg[12:8]);
  endfunction

  function int unsigned lock_thresh();
    return int'(lock_cfg[11:0]);
  endfunction

  function int unsigned step_words();
    return int'(seq_cfg[15:0]);
  endfunction

  function int unsigned period();
    return (stats_cfg[9:0] < 16) ? 16 : int'(stats_cfg[9:0]);
  endfunction

  function int unsigned settle();
    return (stats_cfg[23:16] < 32) ? 32 : int'(stats_cfg[23:16]);
  endfunction

  function int unsigned dwell();
    return (stats_cfg[27:24] == 0) ? 1 : int'(stats_cfg[27:24]);
  endfunction

  function bit [5:0] mon_offset();
    return mon_offset_reg[5:0];
  endfunction

endclass
