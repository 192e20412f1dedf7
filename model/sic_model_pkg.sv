// Canceller reference model

package sic_model_pkg;

  localparam int LANES         = 8;
  localparam int TAPS          = 28;
  localparam int CLUSTER_TAPS  = 7;
  localparam int CW            = 16;
  localparam int COEF_WORDS    = 14;
  localparam int BANK_WORDS    = 64;
  localparam int LINE_LENGTH   = 34;
  localparam int SET_WORDS     = 128;
  localparam int CONFIG_VALUE  = 32'h0010_1C08;

  // The model keeps more than the 1,024 frames of the block, because a swap
  // builds the moved window directly from h(b, D + j) with j up to 6.
  localparam int MODEL_HISTORY = 2048;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_UNKNOWN = -1;

  typedef struct {
    int i;
    int q;
  } cplx_t;

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic longint floor_shift(longint value, int bits);
    return value >>> bits;
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic cplx_t make_cplx(int i, int q);
    cplx_t value;
    value.i = i;
    value.q = q;
    return value;
  endfunction

  // Transmit image
  class sic_tx_image;
    int a11, a12, a21, a22;

    function new();
      reset();
    endfunction

    function void reset();
      a11 = 16'h4000;
      a12 = 0;
      a21 = 0;
      a22 = 16'h4000;
    endfunction

    function void set_word(int index, logic [31:0] value);
      if (index == 0) begin
        a11 = signed16(value[15:0]);
        a12 = signed16(value[31:16]);
      end else begin
        a21 = signed16(value[15:0]);
        a22 = signed16(value[31:16]);
      end
    endfunction

    function logic [31:0] word(int index);
      if (index == 0) return {a12[15:0], a11[15:0]};
      return {a22[15:0], a21[15:0]};
    endfunction

    function cplx_t apply(int x_i, int x_q);
      longint sum_i = longint'(a11) * x_i + longint'(a12) * x_q;
      longint sum_q = longint'(a21) * x_i + longint'(a22) * x_q;
      return make_cplx(sat16(floor_shift(sum_i, 12)), sat16(floor_shift(sum_q, 12)));
    endfunction

    function void copy_from(sic_tx_image other);
      a11 = other.a11;
      a12 = other.a12;
      a21 = other.a21;
      a22 = other.a22;
    endfunction
  endclass

  // Receive image
  class sic_rx_image;
    int b11, b12, b21, b22;

    function new();
      reset();
    endfunction

    function void reset();
      b11 = 16'h4000;
      b12 = 0;
      b21 = 0;
      b22 = 16'h4000;
    endfunction

    function void set_word(int index, logic [31:0] value);
      if (index == 0) begin
        b11 = signed16(value[15:0]);
        b12 = signed16(value[31:16]);
      end else begin
        b21 = signed16(value[15:0]);
        b22 = signed16(value[31:16]);
      end
    endfunction

    function logic [31:0] word(int index);
      if (index == 0) return {b12[15:0], b11[15:0]};
      return {b22[15:0], b21[15:0]};
    endfunction

    function cplx_t apply(int r_i, int r_q);
      longint sum_i = longint'(b11) * r_i + longint'(b12) * r_q;
      longint sum_q = longint'(b21) * r_i + longint'(b22) * r_q;
      return make_cplx(sat16(floor_shift(sum_i, 14)), sat16(floor_shift(sum_q, 14)));
    endfunction

    function void copy_from(sic_rx_image other);
      b11 = other.b11;
      b12 = other.b12;
      b21 = other.b21;
      b22 = other.b22;
    endfunction
  endclass

  // History with fill count
  class sic_history;
    cplx_t samples[MODEL_HISTORY];
    int    count;

    function new();
      restart();
    endfunction

    function void restart();
      count = 0;
    endfunction

    function void write(cplx_t value);
      samples[count % MODEL_HISTORY] = value;
      count++;
    endfunction

    // h(n, d) of the latest frame n = count - 1
    function cplx_t read(int delay);
      int index = count - 1 - delay;
      if (index < 0) return make_cplx(0, 0);
      return samples[index % MODEL_HISTORY];
    endfunction

    function void copy_from(sic_history other);
      samples = other.samples;
      count   = other.count;
    endfunction
  endclass

  // Cluster window, a shift register fed once a frame
  class sic_window;
    cplx_t taps[CLUSTER_TAPS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (taps[j]) taps[j] = make_cplx(0, 0);
    endfunction

    function void shift(cplx_t head);
      for (int j = CLUSTER_TAPS - 1; j > 0; j--) taps[j] = taps[j - 1];
      taps[0] = head;
    endfunction

    function void copy_from(sic_window other);
      taps = other.taps;
    endfunction
  endclass

  // Widely-linear MAC estimate
  class sic_mac;
    static function int coefficient(logic [127:0] word, int lane);
      return signed16(word[CW * lane +: CW]);
    endfunction

    // Tap t uses window position j = 6 - t / 4 of cluster c = t mod 4.
    static function cplx_t estimate(logic [127:0] words[COEF_WORDS], cplx_t taps[4][CLUSTER_TAPS]);
      longint sum_i = 0;
      longint sum_q = 0;
      for (int t = 0; t < TAPS; t++) begin
        int    cluster = t % 4;
        int    position = 6 - t / 4;
        int    product = 4 * t;
        int    word = product / LANES;
        int    lane = product % LANES;
        cplx_t sample = taps[cluster][position];
        // The coefficients go to locals first: Verilator 5.046 drops the
        // first sum of this loop when both sums call a class method.
        int    c_ii = signed16(words[word][CW * lane +: CW]);
        int    c_iq = signed16(words[word][CW * (lane + 1) +: CW]);
        int    c_qi = signed16(words[word][CW * (lane + 2) +: CW]);
        int    c_qq = signed16(words[word][CW * (lane + 3) +: CW]);
        sum_i += longint'(c_ii) * sample.i + longint'(c_iq) * sample.q;
        sum_q += longint'(c_qi) * sample.i + longint'(c_qq) * sample.q;
      end
      return make_cplx(int'(floor_shift(sum_i, CW - 1)), int'(floor_shift(sum_q, CW - 1)));
    endfunction
  endclass

  // Subtractor
  class sic_subtractor;
    static function cplx_t apply(bit enable, cplx_t y, cplx_t est);
      if (!enable) return y;
      return make_cplx(sat16(longint'(y.i) - est.i), sat16(longint'(y.q) - est.q));
    endfunction
  endclass

  // One finished block of statistics
  class sic_block_record;
    longint cross_set[SET_WORDS];
    longint ref_set[SET_WORDS];
    int     subband;
    int     lagbase;
    int     count;
    bit     kept;
  endclass

  // Statistics engine
  class sic_stats;
    int     cos_table[32];
    int     sin_table[32];

    // values in force for the current block
    int     subband;
    int     blklen;
    int     lagbase;
    int     block_start;
    int     dec_in_block;

    // integrate and dump
    longint sum_ek_i, sum_ek_q, sum_uk_i, sum_uk_q, sum_un_i, sum_un_q;

    // lag lines, index 0 is the newest decimated sample
    cplx_t  uk_line[LINE_LENGTH];
    cplx_t  un_line[LINE_LENGTH];

    longint acc_cross[SET_WORDS];
    longint acc_ref[SET_WORDS];

    // readback half and block bookkeeping
    longint held_cross[SET_WORDS];
    longint held_ref[SET_WORDS];
    bit     readback_known;
    bit     held;
    int     block_count;
    int     info_subband;
    int     info_lagbase;
    int     info_count;
    sic_block_record blocks[int];

    // events of the last frame
    bit     event_done;
    bit     event_overrun;

    function new();
      for (int p = 0; p < 32; p++) begin
        cos_table[p] = round_away(16384.0 * $cos(2.0 * 3.14159265358979323846 * p / 32.0));
        sin_table[p] = round_away(16384.0 * $sin(2.0 * 3.14159265358979323846 * p / 32.0));
      end
      reset_core();
    endfunction

    static function int round_away(real value);
      if (value >= 0.0) return int'($floor(value + 0.5));
      return -int'($floor(-value + 0.5));
    endfunction

    function void reset_core();
      held           = 0;
      readback_known = 0;
      block_count    = 0;
      info_subband   = 0;
      info_lagbase   = 0;
      info_count     = 0;
      blocks.delete();
      restart();
    endfunction

    function void clear_lines();
      foreach (uk_line[l]) begin
        uk_line[l] = make_cplx(0, 0);
        un_line[l] = make_cplx(0, 0);
      end
    endfunction

    function void restart();
      block_start  = 0;
      dec_in_block = 0;
      clear_lines();
      event_done    = 0;
      event_overrun = 0;
    endfunction

    function void release_half();
      held = 0;
    endfunction

    static function longint re_conj(cplx_t a, cplx_t c);
      return longint'(a.i) * c.i + longint'(a.q) * c.q;
    endfunction

    static function longint im_conj(cplx_t a, cplx_t c);
      return longint'(a.q) * c.i - longint'(a.i) * c.q;
    endfunction

    static function longint re_plain(cplx_t a, cplx_t c);
      return longint'(a.i) * c.i - longint'(a.q) * c.q;
    endfunction

    static function longint im_plain(cplx_t a, cplx_t c);
      return longint'(a.i) * c.q + longint'(a.q) * c.i;
    endfunction

    // Sample n of the frame count, with the shadow values of the registers
    function void frame(int n, cplx_t e, cplx_t u, int shadow_subband, int shadow_blklen, int shadow_lagbase);
      int    phase;
      int    c;
      int    s;
      cplx_t big_e;
      cplx_t big_uk;
      cplx_t big_un;
      longint products_cross[SET_WORDS];
      longint products_ref[SET_WORDS];

      event_done    = 0;
      event_overrun = 0;

      // apply the shadow values at a block start
      if (n == block_start) begin
        if (shadow_subband != subband) clear_lines();
        subband      = shadow_subband;
        blklen       = shadow_blklen;
        lagbase      = shadow_lagbase;
        dec_in_block = 0;
      end

      // mix
      phase = (subband * (n % 32)) % 32;
      c = cos_table[phase];
      s = sin_table[phase];
      if (n % 32 == 0) begin
        sum_ek_i = 0;
        sum_ek_q = 0;
        sum_uk_i = 0;
        sum_uk_q = 0;
        sum_un_i = 0;
        sum_un_q = 0;
      end
      sum_ek_i += floor_shift(longint'(e.i) * c + longint'(e.q) * s, 14);
      sum_ek_q += floor_shift(longint'(e.q) * c - longint'(e.i) * s, 14);
      sum_uk_i += floor_shift(longint'(u.i) * c + longint'(u.q) * s, 14);
      sum_uk_q += floor_shift(longint'(u.q) * c - longint'(u.i) * s, 14);
      sum_un_i += floor_shift(longint'(u.i) * c - longint'(u.q) * s, 14);
      sum_un_q += floor_shift(longint'(u.q) * c + longint'(u.i) * s, 14);
      if (n % 32 != 31) return;

      // dump
      big_e  = make_cplx(int'(floor_shift(sum_ek_i, 6)), int'(floor_shift(sum_ek_q, 6)));
      big_uk = make_cplx(int'(floor_shift(sum_uk_i, 6)), int'(floor_shift(sum_uk_q, 6)));
      big_un = make_cplx(int'(floor_shift(sum_un_i, 6)), int'(floor_shift(sum_un_q, 6)));
      for (int l = LINE_LENGTH - 1; l > 0; l--) begin
        uk_line[l] = uk_line[l - 1];
        un_line[l] = un_line[l - 1];
      end
      uk_line[0] = big_uk;
      un_line[0] = big_un;

      // products at lags b to b + 15, and b - 15 to b + 15 for Q
      foreach (products_cross[w]) begin
        products_cross[w] = 0;
        products_ref[w]   = 0;
      end
      for (int k = 0; k < 16; k++) begin
        int lag = lagbase + k;
        products_cross[2 * k]          = re_conj(big_e, uk_line[lag]);
        products_cross[2 * k + 1]      = im_conj(big_e, uk_line[lag]);
        products_cross[32 + 2 * k]     = re_plain(big_e, un_line[lag]);
        products_cross[33 + 2 * k]     = im_plain(big_e, un_line[lag]);
        products_ref[2 * k]            = re_conj(big_uk, uk_line[lag]);
        products_ref[2 * k + 1]        = im_conj(big_uk, uk_line[lag]);
        products_ref[32 + 2 * k]       = re_conj(big_un, un_line[lag]);
        products_ref[33 + 2 * k]       = im_conj(big_un, un_line[lag]);
      end
      for (int k = 0; k < 31; k++) begin
        int    lag = lagbase - 15 + k;
        cplx_t first = (lag >= 0) ? uk_line[0] : uk_line[-lag];
        cplx_t second = (lag >= 0) ? un_line[lag] : un_line[0];
        products_ref[64 + 2 * k] = re_plain(first, second);
        products_ref[65 + 2 * k] = im_plain(first, second);
      end

      // accumulate
      for (int w = 0; w < SET_WORDS; w++) begin
        if (dec_in_block == 0) begin
          acc_cross[w] = products_cross[w];
          acc_ref[w]   = products_ref[w];
        end else begin
          acc_cross[w] += products_cross[w];
          acc_ref[w]   += products_ref[w];
        end
      end

      if (dec_in_block < blklen) begin
        dec_in_block++;
        return;
      end

      // block end
      block_count++;
      begin
        sic_block_record record = new();
        record.cross_set   = acc_cross;
        record.ref_set = acc_ref;
        record.subband = subband;
        record.lagbase = lagbase;
        record.count   = block_count;
        record.kept    = !held;
        blocks[block_count] = record;
      end
      if (held) begin
        event_overrun = 1;
      end else begin
        held_cross     = acc_cross;
        held_ref       = acc_ref;
        readback_known = 1;
        held           = 1;
        info_subband   = subband;
        info_lagbase   = lagbase;
        info_count     = block_count;
        event_done     = 1;
      end
      block_start  = n + 1;
      dec_in_block = 0;
    endfunction

    // word i of the readback half, i = 0 to 255
    function longint readback_word(int index);
      return (index < SET_WORDS) ? held_cross[index] : held_ref[index - SET_WORDS];
    endfunction

    static function bit word_written(int index);
      if (index < SET_WORDS) return index < 64;
      return index - SET_WORDS < 126;
    endfunction

    function void copy_from(sic_stats other);
      subband        = other.subband;
      blklen         = other.blklen;
      lagbase        = other.lagbase;
      block_start    = other.block_start;
      dec_in_block   = other.dec_in_block;
      sum_ek_i       = other.sum_ek_i;
      sum_ek_q       = other.sum_ek_q;
      sum_uk_i       = other.sum_uk_i;
      sum_uk_q       = other.sum_uk_q;
      sum_un_i       = other.sum_un_i;
      sum_un_q       = other.sum_un_q;
      uk_line        = other.uk_line;
      un_line        = other.un_line;
      acc_cross      = other.acc_cross;
      acc_ref        = other.acc_ref;
      held_cross     = other.held_cross;
      held_ref       = other.held_ref;
      readback_known = other.readback_known;
      held           = other.held;
      block_count    = other.block_count;
      info_subband   = other.info_subband;
      info_lagbase   = other.info_lagbase;
      info_count     = other.info_count;
      blocks         = other.blocks;
      event_done     = other.event_done;
      event_overrun  = other.event_overrun;
    endfunction
  endclass

  // One-tap block least squares at lag base 0: E = h * UK[m - l] + g * conj(UN[m - l])
  function automatic void one_tap_lsq(input longint cross_set[SET_WORDS], input longint ref_set[SET_WORDS], input int lag,
                                      output real h_re, output real h_im, output real g_re, output real g_im);
    real x1_re = real'(cross_set[2 * lag]);
    real x1_im = real'(cross_set[2 * lag + 1]);
    real x2_re = real'(cross_set[32 + 2 * lag]);
    real x2_im = real'(cross_set[33 + 2 * lag]);
    real r1    = real'(ref_set[0]);
    real r2    = real'(ref_set[32]);
    real q_re  = real'(ref_set[64 + 30]);
    real q_im  = real'(ref_set[65 + 30]);
    real det   = r1 * r2 - (q_re * q_re + q_im * q_im);

    // h = (R2 X1 - conj(Q) X2) / det, g = (R1 X2 - Q X1) / det
    h_re = (r2 * x1_re - (q_re * x2_re + q_im * x2_im)) / det;
    h_im = (r2 * x1_im - (q_re * x2_im - q_im * x2_re)) / det;
    g_re = (r1 * x2_re - (q_re * x1_re - q_im * x1_im)) / det;
    g_im = (r1 * x2_im - (q_re * x1_im + q_im * x1_re)) / det;
  endfunction

  // Whole block: datapath, registers and statistics
  class sic_model;
    // registers
    bit          en;
    sic_tx_image tx_image;
    sic_rx_image rx_image;
    int          delay[4];
    int          shadow_subband;
    int          shadow_blklen;
    int          shadow_lagbase;
    logic [3:0]  status;
    logic [3:0]  irq_en;
    bit          swap_pending;
    int          swap_frame;
    bit          bank_active;
    bit          pend_valid;
    int          pend_cluster;
    int          pend_delay;
    logic [31:0] latched_high;
    bit          latched_known;

    // memories
    logic [127:0] bank[2][BANK_WORDS];
    logic [15:0]  bank_known[2][BANK_WORDS];

    // datapath state
    int          n;
    sic_history  history;
    sic_window   windows[4];
    sic_stats    stats;
    bit          swapped_now;
    bit          estimate_known;
    cplx_t       last_u;
    cplx_t       last_y;
    cplx_t       last_est;

    function new();
      tx_image = new();
      rx_image = new();
      history  = new();
      stats    = new();
      foreach (windows[c]) windows[c] = new();
      foreach (bank_known[b, w]) bank_known[b][w] = '0;
      reset_core();
    endfunction

    function void reset_core();
      en             = 0;
      tx_image.reset();
      rx_image.reset();
      delay          = '{0, 7, 14, 21};
      shadow_subband = 0;
      shadow_blklen  = 12'h0FF;
      shadow_lagbase = 0;
      status         = '0;
      irq_en         = '0;
      swap_pending   = 0;
      swap_frame     = 0;
      bank_active    = 0;
      pend_valid     = 0;
      pend_cluster   = 0;
      pend_delay     = 0;
      latched_high   = '0;
      latched_known  = 0;
      stats.reset_core();
      restart();
    endfunction

    function void restart();
      n = 0;
      history.restart();
      foreach (windows[c]) windows[c].clear();
      stats.restart();
      swap_frame = 0;
    endfunction

    function bit irq();
      return |(status & irq_en);
    endfunction

    function logic [31:0] status_word();
      return {23'b0, stats.held, 4'b0, status};
    endfunction

    function void flag_pair_error();
      status[2] = 1;
    endfunction

    function void flag_overflow();
      status[3] = 1;
    endfunction

    // One accepted pair. Returns e[n].
    function cplx_t frame(int x_i, int x_q, int r_i, int r_q);
      cplx_t u;
      cplx_t y;
      cplx_t e;
      cplx_t taps[4][CLUSTER_TAPS];
      logic [127:0] words[COEF_WORDS];
      int    filled = -1;

      u = tx_image.apply(x_i, x_q);
      history.write(u);

      // swap at a block start at least seven frames after the request
      swapped_now = 0;
      if (swap_pending && n == stats.block_start && n >= swap_frame + 7) begin
        bank_active = !bank_active;
        if (pend_valid) begin
          delay[pend_cluster] = pend_delay;
          for (int j = 0; j < CLUSTER_TAPS; j++) windows[pend_cluster].taps[j] = history.read(pend_delay + j);
          filled = pend_cluster;
        end
        swap_pending = 0;
        pend_valid   = 0;
        swapped_now  = 1;
      end

      // shift the windows
      for (int c = 0; c < 4; c++) begin
        if (c != filled) windows[c].shift(history.read(delay[c]));
        taps[c] = windows[c].taps;
      end

      estimate_known = 1;
      for (int w = 0; w < COEF_WORDS; w++) begin
        words[w] = bank[bank_active][w];
        if (bank_known[bank_active][w] != 16'hFFFF) estimate_known = 0;
      end
      if (!en) estimate_known = 1;

      last_est = sic_mac::estimate(words, taps);
      y = rx_image.apply(r_i, r_q);
      e = sic_subtractor::apply(en, y, last_est);
      last_u = u;
      last_y = y;

      stats.frame(n, e, u, shadow_subband, shadow_blklen, shadow_lagbase);
      if (stats.event_done) status[0] = 1;
      if (stats.event_overrun) status[1] = 1;
      n++;
      return e;
    endfunction

    function void release_half();
      stats.release_half();
    endfunction

    // Register write. frame_next is the first frame that can start after the response.
    function int write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int frame_next);
      if (addr >= 12'h800) return RESP_SLVERR;
      if (addr >= 12'h400) begin
        int word = (addr - 12'h400) / 16;
        int slice = addr[3:2];
        if (swap_pending) return RESP_SLVERR;
        for (int b = 0; b < 4; b++) begin
          if (strb[b]) begin
            bank[!bank_active][word][32 * slice + 8 * b +: 8] = data[8 * b +: 8];
            bank_known[!bank_active][word][4 * slice + b] = 1;
          end
        end
        return RESP_OKAY;
      end
      case (addr & 12'hFFC)
        12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020,
        12'h024, 12'h028, 12'h02C, 12'h030, 12'h038, 12'h03C, 12'h040: ;
        12'h034, 12'h044, 12'h048: return RESP_SLVERR;
        default: return RESP_UNKNOWN;
      endcase
      if (strb != 4'hF) return RESP_SLVERR;
      case (addr & 12'hFFC)
        12'h000: en = data[0];
        12'h004: begin
          if (data[0]) begin
            if (swap_pending) return RESP_SLVERR;
            swap_pending = 1;
            swap_frame   = frame_next;
          end
        end
        12'h008: status &= ~data[3:0];
        12'h00C: irq_en = data[3:0];
        12'h010: if (data[0]) stats.release_half();
        12'h014: tx_image.set_word(0, data);
        12'h018: tx_image.set_word(1, data);
        12'h01C: rx_image.set_word(0, data);
        12'h020: rx_image.set_word(1, data);
        12'h024, 12'h028, 12'h02C, 12'h030: begin
          int cluster = (addr - 12'h024) / 4;
          if (swap_pending) return RESP_SLVERR;
          if (!en) begin
            delay[cluster] = data[9:0];
            pend_valid     = 0;
          end else begin
            if (pend_valid && pend_cluster != cluster) return RESP_SLVERR;
            pend_valid    = 1;
            pend_cluster  = cluster;
            pend_delay    = data[9:0];
          end
        end
        12'h038: shadow_subband = data[4:0];
        12'h03C: shadow_blklen = data[11:0];
        12'h040: begin
          if (data[4:0] > 18) return RESP_SLVERR;
          shadow_lagbase = data[4:0];
        end
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

    // Register read. known is 0 where the specification leaves the value open.
    function int read(logic [11:0] addr, output logic [31:0] data, output bit known);
      data  = '0;
      known = 1;
      if (addr >= 12'h800) begin
        int index = (addr - 12'h800) / 8;
        if (!addr[2]) begin
          longint word = stats.readback_word(index);
          known = stats.readback_known && sic_stats::word_written(index);
          data = word[31:0];
          latched_high  = {{16{word[47]}}, word[47:32]};
          latched_known = known;
        end else begin
          data  = latched_high;
          known = latched_known;
        end
        return RESP_OKAY;
      end
      if (addr >= 12'h400) begin
        int word = (addr - 12'h400) / 16;
        int slice = addr[3:2];
        data  = bank[!bank_active][word][32 * slice +: 32];
        known = (bank_known[!bank_active][word][4 * slice +: 4] == 4'hF);
        return RESP_OKAY;
      end
      case (addr & 12'hFFC)
        12'h000: data = {31'b0, en};
        12'h004: data = {30'b0, bank_active, swap_pending};
        12'h008: data = status_word();
        12'h00C: data = {28'b0, irq_en};
        12'h014: data = tx_image.word(0);
        12'h018: data = tx_image.word(1);
        12'h01C: data = rx_image.word(0);
        12'h020: data = rx_image.word(1);
        12'h024, 12'h028, 12'h02C, 12'h030: data = delay[(addr - 12'h024) / 4];
        12'h034: data = {15'b0, pend_valid, 2'b0, pend_cluster[1:0], 2'b0, pend_delay[9:0]};
        12'h038: data = shadow_subband;
        12'h03C: data = shadow_blklen;
        12'h040: data = shadow_lagbase;
        12'h044: data = {stats.info_count[15:0], 3'b0, stats.info_lagbase[4:0], 3'b0, stats.info_subband[4:0]};
        12'h048: data = CONFIG_VALUE;
        12'h010: begin
          known = 0;
          return RESP_UNKNOWN;
        end
        default: return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

    function sic_model clone();
      sic_model copy = new();
      copy.en             = en;
      copy.tx_image.copy_from(tx_image);
      copy.rx_image.copy_from(rx_image);
      copy.delay          = delay;
      copy.shadow_subband = shadow_subband;
      copy.shadow_blklen  = shadow_blklen;
      copy.shadow_lagbase = shadow_lagbase;
      copy.status         = status;
      copy.irq_en         = irq_en;
      copy.swap_pending   = swap_pending;
      copy.swap_frame     = swap_frame;
      copy.bank_active    = bank_active;
      copy.pend_valid     = pend_valid;
      copy.pend_cluster   = pend_cluster;
      copy.pend_delay     = pend_delay;
      copy.latched_high   = latched_high;
      copy.latched_known  = latched_known;
      copy.bank           = bank;
      copy.bank_known     = bank_known;
      copy.n              = n;
      copy.history.copy_from(history);
      foreach (windows[c]) copy.windows[c].copy_from(windows[c]);
      copy.stats.copy_from(stats);
      return copy;
    endfunction
  endclass

endpackage
