// Histogram engine reference model

package hst_tb_model;

  import hst_pkg::TAPS;

  localparam int ZONES = 16;
  localparam int FINE_BINS = 512;
  localparam int COUNT_MAX = 65535;
  localparam int POSITION_MAX = 262143;
  localparam int BLANK_MAX = 511;
  localparam int TAP_SLOTS = 12;
  localparam longint AMPLITUDE_CAP = (longint'(1) << 24) - 1;
  localparam longint BLANKED = -(longint'(1) << 27);

  // Register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_WINDOW     = 12'h00C;
  localparam logic [11:0] ADDR_GUARD      = 12'h010;
  localparam logic [11:0] ADDR_LATENCY    = 12'h014;
  localparam logic [11:0] ADDR_THRESHOLD  = 12'h018;
  localparam logic [11:0] ADDR_LATE_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_HITS       = 12'h020;
  localparam logic [11:0] ADDR_BLANK      = 12'h030;
  localparam logic [11:0] ADDR_TAPS       = 12'h040;
  localparam logic [11:0] ADDR_OFFSET     = 12'h080;
  localparam logic [11:0] ADDR_GAIN       = 12'h0C0;

  localparam logic [31:0] ID_VALUE = 32'h4853_5401;

  // Global zone of stream slot i: zones 0, 4, 8, 12, 1, 5, ...
  function automatic int stream_zone(int slot);
    return 4 * (slot % 4) + slot / 4;
  endfunction

  function automatic logic signed [7:0] tap_reset(int i);
    if (i >= TAPS) return 0;
    return 8'((i + 1 < TAPS - i) ? i + 1 : TAPS - i);
  endfunction

  // Configuration that a frame copies at readout start
  class hst_readout_config;
    logic signed [7:0] taps [TAP_SLOTS];
    int unsigned threshold;
    int unsigned blank;
    logic signed [15:0] offsets [ZONES];
    logic [15:0] gains [ZONES];

    function new();
      for (int i = 0; i < TAP_SLOTS; i++) taps[i] = tap_reset(i);
      threshold = 64;
      blank = 0;
      for (int z = 0; z < ZONES; z++) begin
        offsets[z] = 0;
        gains[z] = 16'h0100;
      end
    endfunction

    function hst_readout_config copy();
      copy = new();
      copy.taps = taps;
      copy.threshold = threshold;
      copy.blank = blank;
      copy.offsets = offsets;
      copy.gains = gains;
    endfunction
  endclass

  // Register file as the bench expects it
  class hst_registers;
    bit run;
    int unsigned window, guard, latency;
    hst_readout_config cfg;
    int unsigned late_count;
    int unsigned late_unsure;
    bit late_sticky, sat_sticky;
    int once_pending;
    longint request_at;
    longint run_cleared_at;

    function new();
      reset();
      request_at = 0;
    endfunction

    function void reset();
      run = 0;
      window = 256;
      guard = 16;
      latency = 32;
      cfg = new();
      late_count = 0;
      late_unsure = 0;
      late_sticky = 0;
      sat_sticky = 0;
      once_pending = 0;
      run_cleared_at = -100000;
    endfunction

    static function int unsigned merge(int unsigned old_value, logic [31:0] data, logic [3:0] strb);
      logic [31:0] value = old_value;
      for (int b = 0; b < 4; b++)
        if (strb[b]) value[8 * b +: 8] = data[8 * b +: 8];
      return value;
    endfunction

    static function bit readout_register(logic [11:0] addr);
      logic [11:0] word = {addr[11:2], 2'b00};
      return word == ADDR_THRESHOLD || word == ADDR_BLANK || (word >= ADDR_TAPS && word < ADDR_TAPS + 12)
             || (word >= ADDR_OFFSET && word < ADDR_GAIN + 64);
    endfunction

    static function bit frame_register(logic [11:0] addr);
      logic [11:0] word = {addr[11:2], 2'b00};
      return word == ADDR_WINDOW || word == ADDR_GUARD || word == ADDR_LATENCY;
    endfunction

    // Apply a completed write
    function void write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, longint now, longint started_at);
      logic [11:0] word = {addr[11:2], 2'b00};
      int index = int'(word[7:2]);
      int unsigned value;
      case (word)
        ADDR_CTRL: if (strb[0]) begin
          if (run && !data[0]) run_cleared_at = now;
          run = data[0];
          if (data[1]) once_pending++;
          if (data[0] || data[1]) request_at = started_at;
        end
        ADDR_STATUS: if (strb[2]) begin
          if (data[16]) late_sticky = 0;
          if (data[17]) sat_sticky = 0;
        end
        ADDR_WINDOW: window = merge(window, data, strb) & 32'hFFFF;
        ADDR_GUARD: if (strb[0]) guard = (data[5:0] > 32) ? 32 : data[5:0];
        ADDR_LATENCY: if (strb[0]) latency = data[5:0];
        ADDR_THRESHOLD: cfg.threshold = merge(cfg.threshold, data, strb) & 32'hFF_FFFF;
        ADDR_BLANK: cfg.blank = merge(cfg.blank, data, strb) & BLANK_MAX;
        ADDR_LATE_COUNT: if (strb != 0) begin
          late_count = 0;
          late_unsure = 0;
        end
        default: begin
          if (word >= ADDR_TAPS && word < ADDR_TAPS + 12) begin
            for (int b = 0; b < 4; b++)
              if (strb[b] && 4 * (index - 16) + b < TAPS) cfg.taps[4 * (index - 16) + b] = data[8 * b +: 8];
          end else if (word >= ADDR_OFFSET && word < ADDR_GAIN) begin
            value = merge(32'(cfg.offsets[index - 32]) & 32'hFFFF, data, strb);
            cfg.offsets[index - 32] = value[15:0];
          end else if (word >= ADDR_GAIN && word < ADDR_GAIN + 64) begin
            value = merge(cfg.gains[index - 48], data, strb);
            cfg.gains[index - 48] = value[15:0];
          end
        end
      endcase
    endfunction

    // Value of a register that holds still; known is 0 for counters and status
    function logic [31:0] read(logic [11:0] addr, output bit known);
      logic [11:0] word = {addr[11:2], 2'b00};
      int index = int'(word[7:2]);
      logic [31:0] value = 0;
      known = 1;
      case (word)
        ADDR_ID: value = ID_VALUE;
        ADDR_CTRL: value = {31'b0, run};
        ADDR_WINDOW: value = window;
        ADDR_GUARD: value = guard;
        ADDR_LATENCY: value = latency;
        ADDR_THRESHOLD: value = cfg.threshold;
        ADDR_BLANK: value = cfg.blank;
        ADDR_STATUS, ADDR_LATE_COUNT: known = 0;
        default: begin
          if (word >= ADDR_HITS && word < ADDR_HITS + 16) known = 0;
          else if (word >= ADDR_TAPS && word < ADDR_TAPS + 12)
            for (int b = 0; b < 4; b++) value[8 * b +: 8] = cfg.taps[4 * (index - 16) + b];
          else if (word >= ADDR_OFFSET && word < ADDR_GAIN) value = {16'b0, cfg.offsets[index - 32]};
          else if (word >= ADDR_GAIN && word < ADDR_GAIN + 64) value = {16'b0, cfg.gains[index - 48]};
        end
      endcase
      return value;
    endfunction

    function void count_drop();
      if (late_count < COUNT_MAX) late_count++;
      late_sticky = 1;
    endfunction
  endclass

  // One zone's fit, as the plan's Top processing table defines it
  class hst_zone_fit;
    longint y [FINE_BINS];
    longint v [FINE_BINS];
    longint sum;
    longint y0, y_minus, y_plus;
    int k;
    bit valid, at_edge, at_blank, saturated;
    longint amplitude, position;

    function void run(const ref int counts [FINE_BINS], hst_readout_config cfg, int zone);
      longint ambient, peak_excess, spread, depth, quotient, offset, scaled;
      logic signed [27:0] ambient_bits;
      int centre;

      // filter
      centre = (TAPS - 1) / 2;
      saturated = 0;
      for (int n = 0; n < FINE_BINS; n++) begin
        y[n] = 0;
        if (counts[n] >= COUNT_MAX) saturated = 1;
        for (int i = 0; i < TAPS; i++) begin
          int m = n + i - centre;
          if (m >= 0 && m < FINE_BINS) y[n] += longint'(cfg.taps[i]) * longint'(counts[m]);
        end
      end

      // peak lane on the lane values, blanked bins at -2^27
      sum = 0;
      k = 0;
      for (int n = 0; n < FINE_BINS; n++) begin
        v[n] = (n < cfg.blank) ? BLANKED : y[n];
        sum += v[n];
        if (n == 0 || v[n] > y0) begin
          y0 = v[n];
          k = n;
        end
      end
      y_minus = (k > 0) ? v[k - 1] : 0;
      y_plus = (k < FINE_BINS - 1) ? v[k + 1] : 0;
      at_blank = cfg.blank > 0 && k == cfg.blank;

      // fit, the ambient corrected by 2^18 for each blanked bin
      ambient_bits = 28'((sum >>> 9) + (longint'(cfg.blank) << 18));
      ambient = ambient_bits;
      peak_excess = y0 - ambient;
      valid = peak_excess >= longint'(cfg.threshold);
      at_edge = (k == 0) || (k == FINE_BINS - 1) || at_blank;
      offset = 0;
      if (!at_edge) begin
        depth = 2 * y0 - y_minus - y_plus;
        spread = (y_plus > y_minus) ? y_plus - y_minus : y_minus - y_plus;
        quotient = (128 * spread) / depth;
        offset = (y_plus > y_minus) ? quotient : -quotient;
      end
      position = 256 * longint'(k) + offset + longint'(cfg.offsets[zone]);
      if (position < 0) position = 0;
      if (position > POSITION_MAX) position = POSITION_MAX;
      if (peak_excess <= 0) begin
        amplitude = 0;
      end else begin
        scaled = (peak_excess > AMPLITUDE_CAP) ? AMPLITUDE_CAP : peak_excess;
        amplitude = (scaled * longint'(cfg.gains[zone])) >> 8;
        if (amplitude > COUNT_MAX) amplitude = COUNT_MAX;
      end
    endfunction

    // Result word with the dropped flag left clear
    function logic [47:0] word(int zone, int frame);
      return {4'(zone), valid, saturated, 1'b0, at_edge, 16'(amplitude), 6'(frame), 18'(position)};
    endfunction
  endclass

  // One frame as the bench sees it at the pins
  class hst_frame;
    int number;
    int window, guard, latency;
    longint start [4];
    longint drain_end;
    longint start_floor;
    longint first_word_at;
    int counts [ZONES][FINE_BINS];
    int hits [4];
    bit saturated [ZONES];
    logic [47:0] expected [ZONES];
    bit either;
    logic [47:0] alternative [ZONES];
    int choice;
    bit dropped [ZONES];
    bit has_file;
    logic [47:0] file_words [ZONES];
    int received;
    bit ready_held;
    int unsigned blank;

    function new(int number);
      this.number = number;
      for (int z = 0; z < ZONES; z++)
        for (int n = 0; n < FINE_BINS; n++) counts[z][n] = 0;
      for (int k = 0; k < 4; k++) hits[k] = 0;
      has_file = 0;
      either = 0;
      choice = -1;
      received = 0;
      ready_held = 1;
      first_word_at = -1;
      blank = 0;
    endfunction

    function void add_hit(int lane, int zone, int coarse, int phase);
      int fine = 4 * coarse + (3 - phase);
      hits[lane]++;
      if (counts[zone][fine] < COUNT_MAX) counts[zone][fine]++;
    endfunction

    function void compute(hst_readout_config cfg);
      hst_zone_fit fit = new();
      blank = cfg.blank;
      for (int slot = 0; slot < ZONES; slot++) begin
        int zone = stream_zone(slot);
        fit.run(counts[zone], cfg, zone);
        saturated[zone] = fit.saturated;
        expected[slot] = fit.word(zone, number % 64);
      end
    endfunction

    // A frame whose readout start met a write of its settings may take the
    // settings from before or after the write
    function void compute_either(hst_readout_config earlier, hst_readout_config later);
      hst_zone_fit fit = new();
      compute(earlier);
      either = 1;
      if (later.blank > blank) blank = later.blank;
      for (int slot = 0; slot < ZONES; slot++) begin
        int zone = stream_zone(slot);
        fit.run(counts[zone], later, zone);
        alternative[slot] = fit.word(zone, number % 64);
      end
    endfunction
  endclass

  // Hits that a test places relative to the sub-frame starts of one frame
  class hst_script;
    logic [39:0] at [longint];
    logic [39:0] fill_word [4];
    int fill_last;
    bit has_file;
    logic [47:0] file_words [ZONES];

    function new();
      foreach (fill_word[p]) fill_word[p] = '0;
      fill_last = -1;
      has_file = 0;
    endfunction

    static function longint key(int phase, int offset);
      return longint'(phase) * (longint'(1) << 24) + longint'(offset);
    endfunction

    // Add one hit of lane k, its local zone and coarse bin
    static function logic [39:0] add(logic [39:0] word, int lane, int zone, int coarse);
      word[36 + lane] = 1'b1;
      word[28 + 2 * lane +: 2] = 2'(zone);
      word[7 * lane +: 7] = 7'(coarse);
      return word;
    endfunction

    function void put(int phase, int offset, int lane, int zone, int coarse);
      logic [39:0] word = at.exists(key(phase, offset)) ? at[key(phase, offset)] : '0;
      at[key(phase, offset)] = add(word, lane, zone, coarse);
    endfunction

    // Leave one cycle of a filled stretch empty
    function void skip(int phase, int offset);
      at[key(phase, offset)] = '0;
    endfunction

    function logic [39:0] pick(int phase, int offset);
      if (at.exists(key(phase, offset))) return at[key(phase, offset)];
      if (offset <= fill_last) return fill_word[phase];
      return '0;
    endfunction
  endclass

endpackage
