// Histogram engine top-level bench

`timescale 1ns / 1ps

module hst_top_tb;

  import hst_pkg::TAPS;
  import hst_tb_model::*;

  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.913;
  localparam real PCLK_LAG = 0.3;
  localparam int APB_TIMEOUT = 400;
  localparam int MAX_ERRORS = 25;
  localparam int RELEASE_SETTLE = 6;

  // Clocks and resets
  real period_ns;
  logic clk_core;
  logic pclk;
  logic core_rst_n;
  logic presetn;

  // Ports
  logic [3:0] tdc_valid;
  logic [7:0] tdc_zone;
  logic [27:0] tdc_bin;
  logic tdc_gate;
  logic [1:0] lt_phase;
  logic lt_strobe;
  logic res_valid;
  logic res_ready;
  logic [47:0] res_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  hst_top dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .tdc_valid  (tdc_valid),
    .tdc_zone   (tdc_zone),
    .tdc_bin    (tdc_bin),
    .tdc_gate   (tdc_gate),
    .lt_phase   (lt_phase),
    .lt_strobe  (lt_strobe),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_pprot  (apb_pprot),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run state
  string test_name;
  int seed;
  int errors;
  longint now;
  longint watchdog_limit;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", now, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string word_text(logic [47:0] word);
    return $sformatf("zone %0d valid %0d sat %0d dropped %0d edge %0d amp %0d frame %0d pos %0d",
                     word[47:44], word[43], word[42], word[41], word[40], word[39:24], word[23:18],
                     word[17:0]);
  endfunction

  // Clock generation, both clocks stopped low while clocks_on is low. The
  // capture run starts with them stopped, and its clk_core keeps its start
  // value until the first half period, so that no edge at time zero is
  // judged before the resets have acted.
  bit clocks_on = !$test$plusargs("test=capture_reset");

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.272;
    if (clocks_on) clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clocks_on || clk_core) clk_core = ~clk_core;
    end
  end

  // pclk runs free, or follows clk_core at a fixed lag while pclk_locked is
  // set, so that every APB access lands in a known core cycle
  logic pclk_free;
  logic pclk_follow;
  bit pclk_locked = 0;

  initial begin
    pclk_free = 1'b0;
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2.0);
      if (clocks_on || pclk_free) pclk_free = ~pclk_free;
    end
  end

  initial pclk_follow = 1'b0;

  always @(posedge clk_core) begin
    if (pclk_locked) begin
      #(PCLK_LAG * period_ns);
      pclk_follow = 1'b1;
      #(period_ns / 2.0);
      pclk_follow = 1'b0;
    end
  end

  assign pclk = pclk_locked ? pclk_follow : pclk_free;

  // Watchdog
  always @(posedge clk_core) begin
    if (now > watchdog_limit) begin
      $display("ERROR cycle %0d: watchdog expired in test %s", now, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Register model
  // ------------------------------------------------------------------

  hst_registers regs;
  longint drop_total;
  longint write_started_at;
  longint core_released_at;

  // Writes whose timing against a frame copy matters
  bit readout_write_busy, frame_write_busy;
  longint readout_write_end, frame_write_end;

  // A frame whose readout start a test lets meet a write of the readout
  // settings, with the settings before and after that write
  int racing_frame;
  hst_readout_config racing_before, racing_after;

  // ------------------------------------------------------------------
  // Frame and hit model
  // ------------------------------------------------------------------

  typedef struct {
    longint cycle;
    int zone;
  } drop_t;

  hst_frame acquiring;
  int phase;
  longint next_start;
  hst_frame read_out [$];
  hst_frame finished [$];
  drop_t drops [$];
  hst_script scripts [$];
  hst_script script;
  int frames_started;
  int frames_read;
  int frames_done;
  longint last_drain_end;
  logic [1:0] phase_seen;
  int report_worst;
  int word_errors;

  // Hit sources
  logic [39:0] injected [longint];
  bit hit_after_reset;
  bit once_unsure;
  bit traffic_on;
  int traffic_rate;
  bit traffic_retarget;
  bit traffic_edges;
  int target_quarter [ZONES];
  int target_share [ZONES];
  int ambient_next [4];
  int idle_rate;
  logic [3:0] idle_lanes;

  // Result stream
  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode;
  int ready_rate;
  bit held_valid;
  logic [47:0] held_data;
  logic [47:0] words_seen [$];

  function automatic void model_reset();
    acquiring = null;
    phase = -1;
    read_out.delete();
    drops.delete();
    script = null;
    frames_started = 0;
    frames_read = 0;
    last_drain_end = -100000;
    phase_seen = 2'd0;
    held_valid = 0;
    racing_frame = -1;
    regs.reset();
  endfunction

  function automatic int effective_window(hst_frame f);
    return (f.window == 0) ? 1 : f.window;
  endfunction

  // Random targets for the traffic source
  function automatic void retarget();
    for (int z = 0; z < ZONES; z++) begin
      target_quarter[z] = $urandom_range(24, 480);
      target_share[z] = $urandom_range(15, 60);
      if (traffic_edges) begin
        case ($urandom_range(7))
          0: target_quarter[z] = $urandom_range(0, 3);
          1: target_quarter[z] = $urandom_range(500, 508);
          2: target_share[z] = 0;
          default: ;
        endcase
      end
    end
  endfunction

  function automatic logic [39:0] traffic_word(bit accepting);
    logic [39:0] word = '0;
    for (int k = 0; k < 4; k++) begin
      int local_zone, zone, coarse, quarter;
      bit offer = accepting ? ($urandom_range(99) < traffic_rate)
                            : (idle_lanes[k] && $urandom_range(99) < idle_rate);
      if (!offer) continue;
      local_zone = $urandom_range(3);
      zone = 4 * k + local_zone;
      if (accepting && $urandom_range(99) < target_share[zone]) begin
        quarter = target_quarter[zone] + $urandom_range(3) + $urandom_range(3) - 3;
        if (quarter < 0) quarter = 0;
        if (quarter > 508) quarter = 508;
        coarse = (quarter + phase) >> 2;
      end else begin
        coarse = ambient_next[k];
        ambient_next[k] = (coarse + 1 + $urandom_range(1)) % 128;
      end
      word[36 + k] = 1'b1;
      word[28 + 2 * k +: 2] = 2'(local_zone);
      word[7 * k +: 7] = 7'(coarse);
    end
    return word;
  endfunction

  // Sequencer outputs against the acceptance rule
  task automatic watch_sequencer();
    int window;
    if (lt_strobe && !tdc_gate) fail("lt_strobe without tdc_gate");
    if (!lt_strobe && lt_phase != phase_seen)
      fail($sformatf("lt_phase changed to %0d outside a window start", lt_phase));
    phase_seen = lt_phase;

    if (lt_strobe) begin
      if (acquiring == null) begin
        acquiring = new(frames_started);
        frames_started++;
        phase = 0;
        acquiring.window = regs.window;
        acquiring.guard = regs.guard;
        acquiring.latency = regs.latency;
        acquiring.start[0] = now;
        acquiring.start_floor = last_drain_end + 1025;
        if (regs.request_at > acquiring.start_floor) acquiring.start_floor = regs.request_at;
        if (core_released_at > acquiring.start_floor) acquiring.start_floor = core_released_at;
        if (lt_phase != 0) fail($sformatf("frame opened with lt_phase %0d", lt_phase));
        if (frame_write_busy || frame_write_end > acquiring.start_floor)
          fail("bench stimulus: WINDOW, GUARD or LATENCY written next to a frame start");
        if (now - last_drain_end <= 1024)
          fail($sformatf("frame %0d opened %0d cycles after the previous drain, before its readout ended",
                         acquiring.number, now - last_drain_end));
        if (regs.once_pending > 0) regs.once_pending--;
        else if (!once_unsure && !regs.run && now - regs.run_cleared_at > 2)
          fail("frame started without RUN or ONCE");
        script = (scripts.size() > 0) ? scripts.pop_front() : null;
        if (script != null) begin
          if (script.has_file) begin
            acquiring.has_file = 1;
            acquiring.file_words = script.file_words;
          end
        end
        if (traffic_retarget) retarget();
        $display("[%0d] frame %0d opens: WINDOW %0d GUARD %0d LATENCY %0d", now, acquiring.number,
                 acquiring.window, acquiring.guard, acquiring.latency);
      end else if (phase == 3) begin
        fail("window opened after the fourth sub-frame");
      end else begin
        phase++;
        if (lt_phase != 2'(phase)) fail($sformatf("sub-frame %0d opened with lt_phase %0d", phase, lt_phase));
        if (now != next_start)
          fail($sformatf("sub-frame %0d opened at cycle %0d, expected %0d", phase, now, next_start));
        acquiring.start[phase] = now;
      end
      window = effective_window(acquiring);
      next_start = now + window + ((acquiring.guard > acquiring.latency) ? acquiring.guard : acquiring.latency);
      acquiring.drain_end = now + window + acquiring.guard + 9;
    end else if (acquiring != null && phase < 3 && now == next_start) begin
      fail($sformatf("sub-frame %0d did not open at cycle %0d", phase + 1, next_start));
    end

    if (acquiring != null) begin
      bit open = now <= acquiring.start[phase] + effective_window(acquiring) - 1;
      if (tdc_gate !== open) fail($sformatf("tdc_gate %0d in sub-frame %0d, expected %0d", tdc_gate, phase, open));
    end else if (tdc_gate) begin
      fail("tdc_gate high outside a frame");
    end
  endtask

  // Frame copy at the earliest readout start
  task automatic close_acquisition();
    if (acquiring == null) return;
    if (phase != 3 || now != acquiring.drain_end + 1) return;
    if (acquiring.number == racing_frame) begin
      acquiring.compute_either(racing_before, racing_after);
    end else begin
      if (readout_write_busy || now - readout_write_end < 3)
        fail("bench stimulus: readout configuration written next to a readout start");
      acquiring.compute(regs.cfg);
    end
    read_out.push_back(acquiring);
    last_drain_end = acquiring.drain_end;
    frames_read++;
    $display("[%0d] frame %0d acquired: hits %0d %0d %0d %0d", now, acquiring.number, acquiring.hits[0],
             acquiring.hits[1], acquiring.hits[2], acquiring.hits[3]);
    acquiring = null;
    phase = -1;
    script = null;
  endtask

  task automatic drive_hits();
    logic [39:0] word = '0;
    bit accepting = 0;
    int offset;

    if (acquiring != null)
      accepting = now <= acquiring.start[phase] + effective_window(acquiring) + acquiring.guard - 1;

    // choose the source
    if (injected.exists(now)) begin
      word = injected[now];
      injected.delete(now);
    end else if (script != null && acquiring != null) begin
      offset = int'(now - acquiring.start[phase]);
      word = script.pick(phase, offset);
    end else if (accepting && traffic_on) begin
      word = traffic_word(1);
    end else if (!accepting && idle_rate > 0) begin
      word = traffic_word(0);
    end

    tdc_valid <= word[39:36];
    tdc_zone <= word[35:28];
    tdc_bin <= word[27:0];

    // classify each lane
    for (int k = 0; k < 4; k++) begin
      int zone = 4 * k + int'(word[28 + 2 * k +: 2]);
      int coarse = int'(word[7 * k +: 7]);
      if (!word[36 + k]) continue;
      if (core_released_at >= 0 && now - core_released_at < RELEASE_SETTLE) begin
        regs.late_unsure++;
      end else if (accepting) begin
        acquiring.add_hit(k, zone, coarse, phase);
      end else begin
        regs.count_drop();
        drop_total++;
        drops.push_back('{now, zone});
      end
    end
  endtask

  task automatic check_word(logic [47:0] word);
    hst_frame f;
    logic [47:0] expected;
    int slot;
    if (read_out.size() == 0) begin
      fail($sformatf("result word with no frame read out: %s", word_text(word)));
      return;
    end
    f = read_out[0];
    slot = f.received;

    // dropped flags at the first word
    if (slot == 0) begin
      f.first_word_at = now;
      for (int z = 0; z < ZONES; z++) f.dropped[z] = 0;
      foreach (drops[i])
        if (drops[i].cycle >= f.start[0] && drops[i].cycle <= f.drain_end) f.dropped[drops[i].zone] = 1;
      while (drops.size() > 0 && drops[0].cycle <= f.drain_end) void'(drops.pop_front());
    end

    expected = f.expected[slot];
    expected[41] = f.dropped[stream_zone(slot)];

    // a frame that met a write takes the settings from before or after it, the same for every word
    if (f.either) begin
      logic [47:0] later = f.alternative[slot];
      bit earlier_fits, later_fits;
      later[41] = expected[41];
      earlier_fits = word === expected;
      later_fits = word === later;
      if (earlier_fits != later_fits) begin
        if (f.choice >= 0 && f.choice != int'(later_fits))
          fail($sformatf("frame %0d word %0d takes the settings from %s the write, earlier words the others",
                         f.number, slot, later_fits ? "after" : "before"));
        f.choice = int'(later_fits);
      end
      if (later_fits) expected = later;
    end
    if (word !== expected) begin
      word_errors++;
      fail($sformatf("frame %0d word %0d: got %s", f.number, slot, word_text(word)));
      $display("        expected %s", word_text(expected));
      if (f.either) $display("        or       %s", word_text(f.alternative[slot]));
    end
    if (f.has_file) begin
      if (word !== f.file_words[slot]) begin
        fail($sformatf("frame %0d word %0d differs from results.hex: got %s", f.number, slot, word_text(word)));
        $display("        file     %s", word_text(f.file_words[slot]));
      end
      if (expected !== f.file_words[slot])
        fail($sformatf("bench model and results.hex disagree on frame %0d word %0d: model %s file %s",
                       f.number, slot, word_text(expected), word_text(f.file_words[slot])));
    end
    if (word[42]) regs.sat_sticky = 1;
    words_seen.push_back(word);
    f.received++;

    if (f.received == ZONES) begin
      int cycles = int'(now - (f.start[3] + effective_window(f) - 1));
      if (f.ready_held) begin
        if (cycles > report_worst) report_worst = cycles;
        if (f.blank != 0 && cycles > blank_report_worst) blank_report_worst = cycles;
        if (cycles > 1200) fail($sformatf("frame %0d reported %0d cycles after its last window cycle", f.number, cycles));
      end
      $display("[%0d] frame %0d reported, %0d cycles after its last window cycle", now, f.number, cycles);
      finished.push_back(f);
      if (finished.size() > 8) void'(finished.pop_front());
      void'(read_out.pop_front());
      frames_done++;
    end
  endtask

  task automatic watch_stream();
    bit ready;
    if (held_valid) begin
      if (!res_valid) fail("res_valid withdrawn while res_ready was low");
      else if (res_data !== held_data) fail("res_data changed while res_ready was low");
    end else if (!res_valid && res_data !== held_data) begin
      fail("res_data changed while res_valid was low");
    end

    case (ready_mode)
      READY_HIGH: ready = 1;
      READY_LOW: ready = 0;
      default: ready = $urandom_range(99) < ready_rate;
    endcase
    res_ready <= ready;
    if (!ready) begin
      foreach (read_out[i]) read_out[i].ready_held = 0;
      if (acquiring != null) acquiring.ready_held = 0;
    end

    if (res_valid && ready) check_word(res_data);
    held_valid = res_valid && !ready;
    held_data = res_data;
  endtask

  // Nothing on the core side is judged before the first clock edge with the
  // core reset asserted, which is where a random start is sure to be reset
  bit core_reset_acted = 0;

  always @(posedge clk_core) if (core_rst_n === 1'b0) core_reset_acted = 1;

  // Core side, once a cycle
  always @(negedge clk_core) begin
    now++;
    if (core_reset_acted && !core_rst_n) begin
      if (res_valid || tdc_gate || lt_strobe || lt_phase != 0)
        fail("outputs not at reset values during core reset");
      core_released_at = -1;
      held_valid = 0;
      held_data = res_data;
      tdc_valid <= 4'($urandom);
      tdc_zone <= 8'($urandom);
      tdc_bin <= 28'($urandom);
      res_ready <= 1'b1;
    end else if (core_reset_acted) begin
      if (core_released_at < 0) begin
        core_released_at = now;
        if (hit_after_reset) injected[now] = {4'b1111, 8'($urandom), 28'($urandom)};
      end
      watch_sequencer();
      close_acquisition();
      drive_hits();
      watch_stream();
    end
  end

  // Outputs drop with the core reset, not at the next edge. A reset with
  // the clocks stopped sees no clock edge while it is low.
  always @(negedge core_rst_n) begin
    bit judged = core_reset_acted;
    model_reset();
    core_released_at = -1;
    #0.1;
    if (judged && (res_valid || tdc_gate || lt_strobe || lt_phase != 0))
      fail("outputs did not return to reset values when core_rst_n fell");
    held_valid = 0;
    held_data = res_data;
  end

  // ------------------------------------------------------------------
  // Slave copy of the core reset, as the interface times it
  // ------------------------------------------------------------------

  logic [1:0] copy_set;
  logic [1:0] copy_seen;

  always @(posedge pclk or negedge core_rst_n) begin
    if (!core_rst_n) copy_set <= 2'b11;
    else copy_set <= {copy_set[0], 1'b0};
  end

  always @(posedge pclk) copy_seen <= {copy_seen[0], test_mode ? !core_rst_n : copy_set[1]};

  // APB outputs in every pclk cycle, sampled after the slave's edge. They
  // are judged from the edge after both resets were first asserted
  // together, and apb_prdata only once an access has ended, since it is
  // undefined before that.
  bit reset_together = 0;
  bit apb_checked;
  bit prdata_known;
  bit presetn_dropped;
  logic pready_last;
  logic [31:0] prdata_last;

  always @(presetn or core_rst_n) if (presetn === 1'b0 && core_rst_n === 1'b0) reset_together = 1;

  always @(negedge presetn) presetn_dropped = 1;

  always @(posedge pclk) begin
    #1;
    if (apb_checked) begin
      if (apb_pready && !(apb_psel && apb_penable)) fail("apb_pready outside an access phase");
      if (apb_pready && pready_last) fail("apb_pready high for two cycles");
      if (apb_pslverr && !apb_pready) fail("apb_pslverr without apb_pready");
      if (prdata_known && !apb_pready && apb_prdata !== prdata_last
          && !((presetn_dropped || !presetn) && apb_prdata === 32'h0))
        fail($sformatf("apb_prdata changed to 0x%08h outside a completion", apb_prdata));
      if (apb_pready) prdata_known = 1;
    end
    if (reset_together) apb_checked = 1;
    pready_last = apb_pready;
    prdata_last = apb_prdata;
    presetn_dropped = !presetn;
  end

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  typedef struct {
    bit done;
    bit error;
    logic [31:0] rdata;
    longint start_cycle;
    longint end_cycle;
    realtime setup_edge;
    realtime end_time;
    bit copy_access;
  } apb_result_t;

  task automatic apb_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_pstrb <= 4'h0;
  endtask

  task automatic apb_serve();
    int waits = 0;
    bit write = request_write;
    logic [11:0] addr = request_addr;
    logic [31:0] wdata = request_wdata;
    logic [3:0] strb = request_strb;
    apb_result_t r = '{default: 0};

    // setup phase
    @(negedge pclk);
    while (!presetn) @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= write ? wdata : $urandom;
    apb_pstrb <= write ? strb : 4'h0;
    apb_pprot <= 3'($urandom);
    r.start_cycle = now;
    @(posedge pclk);
    r.setup_edge = $realtime;

    // access phase
    @(negedge pclk);
    if (!presetn) begin
      apb_idle();
      result = r;
      return;
    end
    apb_penable <= 1'b1;
    r.copy_access = copy_seen[1];
    forever begin
      if (!presetn) begin
        apb_idle();
        result = r;
        return;
      end
      if (apb_pready) break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to 0x%03h got no pready", addr));
        apb_idle();
        result = r;
        return;
      end
      @(negedge pclk);
    end
    if (waits == 0) fail($sformatf("APB access to 0x%03h ended without a wait state", addr));
    r.error = apb_pslverr;
    r.rdata = apb_prdata;
    @(posedge pclk);
    r.end_time = $realtime;
    r.end_cycle = now;
    r.done = presetn;
    @(negedge pclk);
    apb_idle();
    result = r;
    if (!r.done) return;
    if (r.error && r.rdata !== 0) fail($sformatf("APB error on 0x%03h with read data 0x%08h", addr, r.rdata));
    if (r.error && !r.copy_access)
      fail($sformatf("APB access to 0x%03h answered with pslverr outside the slave's copy of the core reset", addr));
    if (!r.error && r.copy_access)
      fail($sformatf("APB access to 0x%03h started inside the slave's copy of the core reset without pslverr", addr));
  endtask

  // One process drives the bus; tests hand it their accesses
  bit request_pending;
  bit request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0] request_strb;
  apb_result_t result;

  bit request_modelled;

  initial begin
    request_pending = 0;
    forever begin
      bit readout_kind, frame_kind, control_kind;
      wait (request_pending);
      readout_kind = request_modelled && request_write && hst_registers::readout_register(request_addr);
      frame_kind = request_modelled && request_write && hst_registers::frame_register(request_addr);
      if (readout_kind) readout_write_busy = 1;
      if (frame_kind) frame_write_busy = 1;
      write_started_at = now;

      // RUN and ONCE may act before the slave answers
      control_kind = request_modelled && request_write && request_addr[11:2] == ADDR_CTRL[11:2];
      if (control_kind) regs.write(request_addr, request_wdata, request_strb, now, write_started_at);
      apb_serve();

      // A frame may still open until the write of RUN 0 has been answered
      if (control_kind && result.done && !result.error && request_strb[0] && !request_wdata[0])
        regs.run_cleared_at = now;

      // other writes are modelled once the slave has answered
      if (request_modelled && request_write && !control_kind && result.done && !result.error)
        regs.write(request_addr, request_wdata, request_strb, now, write_started_at);
      if (readout_kind) begin
        readout_write_busy = 0;
        readout_write_end = now;
      end
      if (frame_kind) begin
        frame_write_busy = 0;
        frame_write_end = now;
      end
      request_pending = 0;
    end
  end

  task automatic apb_request(bit modelled, bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb);
    request_modelled = modelled;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_strb = strb;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
                            output apb_result_t r);
    apb_request(0, write, addr, wdata, strb);
    r = result;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    apb_request(1, 1, addr, data, strb);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    apb_request(0, 0, addr, 0, 0);
    data = result.rdata;
  endtask

  // Read a register and compare with the model
  task automatic read_check(logic [11:0] addr);
    logic [31:0] data, expected;
    bit known;
    read_reg(addr, data);
    expected = regs.read(addr, known);
    if (known && data !== expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Drive both resets from high to low before the first clock edge. A pin
  // that a random start holds low from time zero has no falling edge, so a
  // reset synchronizer that starts released would let the design run its
  // first edge on random values.
  task automatic assert_resets();
    core_rst_n = 1'b1;
    presetn = 1'b1;
    #0.5;
    core_rst_n = 1'b0;
    presetn = 1'b0;
  endtask

  task automatic power_up();
    apb_idle();
    apb_paddr <= '0;
    apb_pwdata <= '0;
    apb_pprot <= '0;
    assert_resets();
    cycles(8);
    #1.37 core_rst_n = 1'b1;
    #11.1 presetn = 1'b1;
    wait_ready();
  endtask

  // Both resets again, with test mode off and the hit and stream sources quiet
  task automatic restart();
    quiet();
    ready_mode = READY_HIGH;
    hit_after_reset = 0;
    once_unsure = 0;
    scripts.delete();
    injected.delete();
    wait (!request_pending);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    cycles(3);
    test_mode = 1'b0;
    cycles(5);
    #1.37 core_rst_n = 1'b1;
    #11.1 presetn = 1'b1;
    wait_ready();
  endtask

  // Poll STATUS until READY, which the slices raise after their 256-cycle clear
  task automatic wait_ready();
    logic [31:0] status;
    apb_result_t r;
    longint released;
    wait (core_released_at >= 0);
    released = core_released_at;
    for (int tries = 0; tries < 200; tries++) begin
      apb_access(0, ADDR_STATUS, 0, 0, r);
      status = r.rdata;
      if (r.done && !r.error && status[0]) begin
        if (r.end_cycle < released + 256)
          fail($sformatf("READY set %0d cycles after core reset, before the 256-cycle clear", r.end_cycle - released));
        return;
      end
      if (r.done && !r.error && !status[0] && r.start_cycle > released + 256 + 40)
        fail("READY still low 40 cycles after the clear");
    end
    fail("READY never set");
  endtask

  task automatic wait_done(int count, int limit = 400000);
    longint deadline = now + limit;
    while (frames_done < count && now < deadline) @(posedge clk_core);
    if (frames_done < count) fail($sformatf("only %0d of %0d frames reported", frames_done, count));
  endtask

  task automatic wait_started(int count, int limit = 400000);
    longint deadline = now + limit;
    while (frames_started < count && now < deadline) @(posedge clk_core);
    if (frames_started < count) fail($sformatf("only %0d of %0d frames opened", frames_started, count));
  endtask

  task automatic wait_read(int count, int limit = 400000);
    longint deadline = now + limit;
    while (frames_read < count && now < deadline) @(posedge clk_core);
    if (frames_read < count) fail($sformatf("only %0d of %0d frames reached readout", frames_read, count));
  endtask

  // Words received of the oldest frame waiting for its results, -1 when there
  // is none or, with a number given, it is another frame. Verilator may
  // evaluate both sides of || and && in a loop condition, so a handle in a
  // queue is tested here and not beside its use.
  function automatic int oldest_received(int number = -1);
    hst_frame f;
    if (read_out.size() == 0) return -1;
    f = read_out[0];
    if (number >= 0 && f.number != number) return -1;
    return f.received;
  endfunction

  // Wait until no frame is running or waiting for its results
  task automatic wait_idle();
    while (acquiring != null || read_out.size() != 0) @(posedge clk_core);
    cycles(50);
  endtask

  // Wait for the hit pipeline to settle after the last dropped hit
  task automatic quiet();
    traffic_on = 0;
    idle_rate = 0;
    cycles(24);
  endtask

  task automatic check_status_idle();
    logic [31:0] status, expected;
    read_reg(ADDR_STATUS, status);
    expected = {14'b0, regs.sat_sticky, regs.late_sticky, 2'b0, 6'(frames_read), 6'b0, 1'b0, 1'b1};
    if (status !== expected)
      fail($sformatf("idle STATUS 0x%08h, expected 0x%08h", status, expected));
  endtask

  task automatic check_late_count();
    logic [31:0] value;
    int unsigned high = regs.late_count + regs.late_unsure;
    if (high > COUNT_MAX) high = COUNT_MAX;
    read_reg(ADDR_LATE_COUNT, value);
    if (value < regs.late_count || value > high) begin
      fail($sformatf("LATE_COUNT %0d, expected %0d to %0d", value, regs.late_count, high));
    end else begin
      if (value > regs.late_count) regs.late_sticky = 1;
      regs.late_count = value;
    end
    regs.late_unsure = 0;
  endtask

  task automatic check_hits(hst_frame f);
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      read_reg(ADDR_HITS + 12'(4 * k), value);
      if (value !== f.hits[k])
        fail($sformatf("HITS%0d %0d after frame %0d, expected %0d", k, value, f.number, f.hits[k]));
    end
  endtask

  // Request one frame and wait for its 16 words
  task automatic one_frame(hst_script s = null);
    int target = frames_done + 1;
    if (s != null) scripts.push_back(s);
    write_reg(ADDR_CTRL, 32'h2);
    wait_done(target);
  endtask

  task automatic set_timing(int window, int guard, int latency);
    write_reg(ADDR_WINDOW, window);
    write_reg(ADDR_GUARD, guard);
    write_reg(ADDR_LATENCY, latency);
  endtask

  task automatic random_readout_config(bit wide);
    write_reg(ADDR_THRESHOLD, wide ? $urandom_range(0, 400) : $urandom_range(8, 64));
    for (int w = 0; w < 3; w++) write_reg(ADDR_TAPS + 12'(4 * w), $urandom);
    for (int z = 0; z < ZONES; z++) begin
      write_reg(ADDR_OFFSET + 12'(4 * z), wide ? $urandom : $urandom_range(0, 400));
      write_reg(ADDR_GAIN + 12'(4 * z), wide ? $urandom : $urandom_range(64, 1024));
    end
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  task automatic test_workload();
    int frames = 4;
    int worst_window_rate = 1000000;
    longint lane_hits [4] = '{0, 0, 0, 0};
    longint first_start, last_start;
    int worst_rate = 1000000;
    logic [31:0] value;
    watchdog_limit = 40000;
    set_timing(256, 32, 32);
    random_readout_config(0);
    for (int z = 0; z < ZONES; z++) write_reg(ADDR_OFFSET + 12'(4 * z), 0);

    // every lane offers a hit in every cycle, inside the windows or not
    traffic_rate = 100;
    traffic_retarget = 1;
    traffic_on = 1;
    idle_lanes = 4'b1111;
    idle_rate = 100;
    write_reg(ADDR_CTRL, 32'h1);

    // read HITS during each readout
    for (int n = 0; n < frames; n++) begin
      hst_frame f;
      wait_read(n + 1);
      f = read_out[read_out.size() - 1];
      if (n == frames - 1) write_reg(ADDR_CTRL, 32'h0);
      cycles(20);
      if (n == 0) first_start = f.start[0];
      last_start = f.start[0];
      for (int k = 0; k < 4; k++) begin
        int offered = 4 * (effective_window(f) + f.guard);
        int rate;
        read_reg(ADDR_HITS + 12'(4 * k), value);
        if (value !== f.hits[k]) fail($sformatf("HITS%0d %0d in frame %0d, expected %0d", k, value, f.number, f.hits[k]));
        rate = int'((longint'(value) * 1000) / offered);
        if (rate < worst_window_rate) worst_window_rate = rate;
        if (n < frames - 1) lane_hits[k] += value;
      end
      $display("[%0d] frame %0d: HITS read during readout", now, f.number);
    end
    wait_done(frames);
    quiet();
    cycles(3000);
    if (frames_started != frames) fail($sformatf("%0d frames ran after RUN was cleared, expected %0d", frames_started, frames));
    check_late_count();
    check_status_idle();

    // Frames run back to back, so one frame start to the next is one full period
    foreach (lane_hits[k]) begin
      int rate = int'(lane_hits[k] * 1000 / (last_start - first_start));
      if (rate < worst_rate) worst_rate = rate;
    end
    $display("[%0d] workload: %0d frame periods from cycle %0d to %0d", now, frames - 1, first_start, last_start);
    // The sustained rate counts the cycles in which the TDC gate is open;
    // over the whole frame period readout takes about half the time
    $display("FIGURE hits_per_kcycle %0d", worst_window_rate);
    $display("FIGURE hits_per_kcycle_frame %0d", worst_rate);
    $display("FIGURE report_cycles %0d", report_worst);
    if (worst_window_rate < 1000)
      fail($sformatf("%0d hits taken per 1000 cycles with the gate open", worst_window_rate));
  endtask

  // Cases written by the Python model
  logic [31:0] case_meta [0:3];
  logic [43:0] case_config [0:4095];
  logic [39:0] case_hits [0:262143];
  logic [47:0] case_results [0:4095];

  task automatic run_case(string root, string name);
    int frames, window, writes, fd;
    string dir = {root, "/", name};

    // files
    foreach (case_meta[i]) case_meta[i] = '0;
    fd = $fopen({dir, "/meta.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("vector case %s not found", dir));
      return;
    end
    $fclose(fd);
    $readmemh({dir, "/meta.hex"}, case_meta);
    frames = case_meta[0];
    window = case_meta[1];
    writes = case_meta[2];
    if (frames < 1 || frames > 256 || writes > 4096 || frames * 4 * window > 262144 || window < 1) begin
      fail($sformatf("vector case %s: %0d frames of WINDOW %0d and %0d writes are beyond the bench",
                     name, frames, window, writes));
      return;
    end
    if (writes > 0) $readmemh({dir, "/config.hex"}, case_config, 0, writes - 1);
    $readmemh({dir, "/hits.hex"}, case_hits, 0, frames * 4 * window - 1);
    $readmemh({dir, "/results.hex"}, case_results, 0, frames * 16 - 1);
    $display("[%0d] case %s: %0d frames, WINDOW %0d, %0d writes", now, name, frames, window, writes);

    // configuration after reset
    power_up();
    for (int i = 0; i < writes; i++) write_reg(case_config[i][43:32], case_config[i][31:0]);
    if (regs.window != window)
      fail($sformatf("case %s: meta.hex gives WINDOW %0d, config.hex leaves %0d", name, window, regs.window));

    // one scripted frame per case frame
    for (int f = 0; f < frames; f++) begin
      hst_script s = new();
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < window; i++)
          if (case_hits[(f * 4 + p) * window + i][39:36] != 0)
            s.at[hst_script::key(p, i)] = case_hits[(f * 4 + p) * window + i];
      s.has_file = 1;
      for (int j = 0; j < ZONES; j++) s.file_words[j] = case_results[f * 16 + j];
      one_frame(s);
    end
    quiet();
    check_late_count();
    check_status_idle();
  endtask

  task automatic test_vectors();
    string root;
    watchdog_limit = 1500000;
    if (!$value$plusargs("vector_root=%s", root)) root = "tests/cases";
    run_case(root, "vec_targets");
    run_case(root, "vec_calibrated");
  endtask

  // One time of flight per zone, moved by 62.5 ps a frame
  task automatic test_r1_sweep();
    int steps = 6;
    int base [ZONES];
    int positions [ZONES][$];
    watchdog_limit = 30000;
    set_timing(32, 4, 8);
    write_reg(ADDR_THRESHOLD, 16);
    for (int z = 0; z < ZONES; z++) begin
      base[z] = 8 + 30 * z + $urandom_range(3);
      write_reg(ADDR_OFFSET + 12'(4 * z), 32'(16'(200 - 37 * z)));
      write_reg(ADDR_GAIN + 12'(4 * z), 200 + 10 * z);
    end

    // eight hits per zone and sub-frame, all at one time of flight
    for (int step = 0; step < steps; step++) begin
      hst_script s = new();
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 32; i++)
          for (int k = 0; k < 4; k++) s.put(p, i, k, i % 4, (base[4 * k + i % 4] + step + p) >> 2);
      scripts.push_back(s);
    end
    write_reg(ADDR_CTRL, 32'h1);
    wait_started(steps);
    write_reg(ADDR_CTRL, 32'h0);
    wait_done(steps);

    // position per zone and step
    foreach (words_seen[i]) positions[words_seen[i][47:44]].push_back(int'(words_seen[i][17:0]));
    for (int z = 0; z < ZONES; z++) begin
      string line = "";
      for (int step = 0; step < positions[z].size(); step++) begin
        line = {line, $sformatf(" %0d", positions[z][step])};
        if (step > 0 && positions[z][step] <= positions[z][step - 1])
          fail($sformatf("zone %0d position %0d at step %0d after %0d", z, positions[z][step], step,
                         positions[z][step - 1]));
      end
      $display("zone %0d positions:%s", z, line);
    end
    quiet();
    check_status_idle();
  endtask

  // Coarse bin near base that the bank map puts in the given bank in sub-frame p
  function automatic int bank_coarse(int bank, int p, int base);
    int q_high = (3 - p) >> 1;
    return 4 * base + ((bank + 4 - 2 * q_high) % 4);
  endfunction

  // Forwarding distances, word halves, per-frame restart and saturation
  task automatic test_forward();
    int saturated_tail [] = '{0, 2, 5, 6};
    int other_tail [] = '{1, 3, 4, 7};
    int same_bin [] = '{0, 1, 3, 6, 7, 8, 9, 11, 12};
    int other_bin [] = '{2, 4, 5};
    int sparse [] = '{0, 20, 40, 63, 71};
    hst_script s;
    logic [31:0] status;
    watchdog_limit = 500000;
    write_reg(ADDR_THRESHOLD, 1);

    // distances 1 to 3 on one bin, with other bins of the bank between
    $display("[%0d] forward: distances", now);
    set_timing(16, 2, 0);
    s = new();
    foreach (same_bin[i]) s.put(0, same_bin[i], 0, 0, 10);
    foreach (other_bin[i]) s.put(0, other_bin[i], 0, 0, 14);
    s.put(0, 10, 0, 1, 10);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 18; i++) begin
        s.put(p, i, 1, 2, 40);
        s.put(p, i, 2, i % 2, (i % 3 == 2) ? 61 : 60 + 4 * (i % 2));
        s.put(p, i, 3, 3, (5 * i + p) % 128);
      end
    one_frame(s);
    check_hits(finished[finished.size() - 1]);

    // the same distances on every lane, each sub-frame in another bank
    s = new();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++) begin
        int coarse = bank_coarse((k + p) % 4, p, 2 + 3 * k);
        foreach (same_bin[i]) s.put(p, same_bin[i], k, k, coarse);
        foreach (other_bin[i]) s.put(p, other_bin[i], k, k, coarse + 8);
        s.put(p, 10, k, (k + 1) % 4, coarse);
        s.put(p, 15, k, k, coarse);
        s.put(p, 16, k, k, coarse);
      end
    one_frame(s);
    check_hits(finished[finished.size() - 1]);

    // both halves of one word in adjacent sub-frames
    $display("[%0d] forward: word halves", now);
    for (int window = 1; window <= 3; window++) begin
      set_timing(window, 0, 0);
      s = new();
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < window; i++)
          for (int k = 0; k < 4; k++) s.put(p, i, k, k, 77 + k * (i % 2));
      one_frame(s);
      check_hits(finished[finished.size() - 1]);
    end

    // sparse hits restart from zero each frame
    $display("[%0d] forward: restart", now);
    set_timing(64, 8, 8);
    for (int n = 0; n < 3; n++) begin
      s = new();
      foreach (sparse[i]) s.put(1, sparse[i], 1, 1, 33);
      s.put(2, 5 + n, 2, 3, 100);
      one_frame(s);
    end
    quiet();
    check_late_count();
    check_status_idle();

    // Past 65,535: coarse bin 0 of zone 0 and 127 of zone 2, which the four phase offsets put in the
    // four banks of every slice, next to the zone edges
    $display("[%0d] forward: saturation", now);
    set_timing(65535, 8, 8);
    s = new();
    s.fill_last = 65534;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++)
        s.fill_word[p] = hst_script::add(s.fill_word[p], k, 2 * (p % 2), (p % 2 == 0) ? 0 : 127);

      // then the saturated bin at distances 1, 2 and 3, and small peaks in zones 1 and 3
      foreach (saturated_tail[i]) s.at[hst_script::key(p, 65535 + saturated_tail[i])] = s.fill_word[p];
      foreach (other_tail[i]) begin
        s.skip(p, 65535 + other_tail[i]);
        for (int k = 0; k < 4; k++) s.put(p, 65535 + other_tail[i], k, 1 + 2 * (i % 2), 40 + 9 * k + i / 2);
      end
    end
    one_frame(s);
    for (int z = 0; z < ZONES; z++)
      if (finished[finished.size() - 1].saturated[z] != (z % 2 == 0))
        fail($sformatf("bench stimulus: zone %0d saturated %0d", z, finished[finished.size() - 1].saturated[z]));
    read_reg(ADDR_STATUS, status);
    if (!status[17]) fail("STATUS.SAT not set after a saturated result");
    write_reg(ADDR_STATUS, 32'h2_0000, 4'b1011);
    read_reg(ADDR_STATUS, status);
    if (!status[17]) fail("STATUS.SAT cleared by a write without its byte strobe");
    write_reg(ADDR_STATUS, 32'h2_0000);
    check_status_idle();
    check_late_count();

    // peaks more than 2^24 above ambient, where small gains show a wrapped amplitude
    $display("[%0d] forward: amplitude past 2^24", now);
    set_timing(34000, 0, 0);
    write_reg(ADDR_TAPS, 32'h7F7F_7F7F);
    write_reg(ADDR_TAPS + 12'h4, 32'h7F7F_7F7F);
    for (int k = 0; k < 4; k++) write_reg(ADDR_GAIN + 12'(16 * k + 4), k + 1);
    s = new();
    s.fill_last = 33999;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++) s.fill_word[p] = hst_script::add(s.fill_word[p], k, 1, 20 + 7 * k);
    one_frame(s);

    // a frame without saturation leaves SAT clear
    $display("[%0d] forward: after saturation", now);
    set_timing(16, 2, 2);
    s = new();
    for (int k = 0; k < 4; k++) s.put(k, 3, k, 3 - k, 20 + k);
    one_frame(s);
    check_status_idle();
  endtask

  // Guard edges, gaps and WINDOW 0
  task automatic guard_frame(int window, int guard, int latency, int guard_written);
    hst_script s = new();
    int gap = (guard > latency) ? guard : latency;
    int open = (window == 0) ? 1 : window;
    int last = open + guard - 1;
    int edges [] = '{0, open - 1, last, last + 1, last + 2, last + 3, open + gap - 1};
    logic [31:0] value;
    set_timing(window, guard_written, latency);
    read_reg(ADDR_GUARD, value);
    if (value !== guard) fail($sformatf("GUARD reads %0d, expected %0d", value, guard));

    // lane 0 on the edges, lane 1 on every cycle up to the next window
    for (int p = 0; p < 4; p++) begin
      foreach (edges[i]) s.put(p, edges[i], 0, p, 5 + p);
      for (int i = 0; i < open + gap + ((p == 3) ? 14 : 0); i++) s.put(p, i, 1, i % 4, (3 * i + p) % 128);
    end
    idle_lanes = 4'b0100;
    idle_rate = 30;
    one_frame(s);
    idle_rate = 0;
    cycles(16);

    // counters and flags
    check_hits(finished[finished.size() - 1]);
    check_late_count();
    read_reg(ADDR_STATUS, value);
    if (!value[16]) fail("STATUS.LATE not set after dropped hits");
    write_reg(ADDR_STATUS, 32'h1_0000);
    write_reg(ADDR_LATE_COUNT, 32'h0, 4'b1000);
    check_late_count();
    check_status_idle();
  endtask

  task automatic test_guard();
    // WINDOW, GUARD, LATENCY and the GUARD value written
    int settings [9][4] = '{'{8, 16, 32, 16}, '{4, 0, 0, 0}, '{4, 0, 3, 0}, '{6, 32, 40, 63}, '{6, 32, 32, 33},
                            '{10, 2, 20, 2}, '{10, 20, 4, 20}, '{0, 3, 5, 3}, '{0, 0, 0, 0}};
    watchdog_limit = 60000;
    write_reg(ADDR_THRESHOLD, 1);
    foreach (settings[i]) begin
      $display("[%0d] guard: WINDOW %0d, GUARD %0d written as %0d, LATENCY %0d", now, settings[i][0], settings[i][1],
               settings[i][3], settings[i][2]);
      guard_frame(settings[i][0], settings[i][1], settings[i][2], settings[i][3]);
    end
  endtask

  // Configuration written at every stage of short back-to-back frames
  task automatic random_write(bit timing_too);
    int pick = $urandom_range(timing_too ? 6 : 3);
    int zone = $urandom_range(15);
    case (pick)
      0: write_reg(ADDR_THRESHOLD, $urandom_range(0, 300) | ($urandom_range(1) << $urandom_range(9, 23)));
      1: write_reg(ADDR_TAPS + 12'(4 * $urandom_range(2)), $urandom, 4'($urandom_range(1, 15)));
      2: write_reg(ADDR_OFFSET + 12'(4 * zone), $urandom);
      3: write_reg(ADDR_GAIN + 12'(4 * zone), $urandom_range(0, 2048));
      4: write_reg(ADDR_WINDOW, $urandom_range(0, 12));
      5: write_reg(ADDR_GUARD, $urandom_range(2, 12));
      default: write_reg(ADDR_LATENCY, $urandom_range(16, 40));
    endcase
  endtask

  task automatic test_config();
    int frames = 8;
    watchdog_limit = 40000;
    set_timing(5, 8, 24);
    random_readout_config(1);
    traffic_rate = 100;
    traffic_retarget = 1;
    traffic_edges = 1;
    traffic_on = 1;
    write_reg(ADDR_CTRL, 32'h1);
    for (int n = 0; n < frames; n++) begin
      // during acquisition
      wait_started(n + 1);
      random_write(1);
      if (n == frames - 1) write_reg(ADDR_CTRL, 32'h0);

      // during readout
      wait_read(n + 1);
      cycles(40);
      repeat (3) random_write(0);

      // during the last fits, with the next frame about to start
      while (frames_done <= n && oldest_received(n) < 13)
        @(posedge clk_core);
      if (n < frames - 1) random_write(0);
      $display("[%0d] config: frame %0d written at each stage", now, n);
    end
    wait_done(frames);
    quiet();
    cycles(1500);
    if (frames_started != frames) fail($sformatf("%0d frames ran, expected %0d", frames_started, frames));
    check_late_count();
    check_status_idle();
    taps_across_readout_start();
  endtask

  // Result words of one frame's counts under the given settings
  function automatic bit same_words(hst_script s, hst_readout_config one, hst_readout_config other);
    hst_frame first = new(0);
    hst_frame second = new(0);
    foreach (s.at[key]) begin
      logic [39:0] hit = s.at[key];
      for (int k = 0; k < 4; k++)
        if (hit[36 + k]) begin
          first.add_hit(k, 4 * k + int'(hit[28 + 2 * k +: 2]), int'(hit[7 * k +: 7]), int'(key >> 24));
          second.add_hit(k, 4 * k + int'(hit[28 + 2 * k +: 2]), int'(hit[7 * k +: 7]), int'(key >> 24));
        end
    end
    first.compute(one);
    second.compute(other);
    foreach (first.expected[slot])
      if (first.expected[slot] !== second.expected[slot]) return 0;
    return 1;
  endfunction

  function automatic hst_readout_config with_tap_word(hst_readout_config cfg, int w, logic [31:0] data,
                                                      logic [3:0] strb);
    hst_readout_config result = cfg.copy();
    for (int b = 0; b < 4; b++)
      if (strb[b] && 4 * w + b < TAPS) result.taps[4 * w + b] = data[8 * b +: 8];
    return result;
  endfunction

  // Tap words written across readout starts. The pins do not show the core
  // cycle in which a write lands, so a frame may take the word from before
  // or after the write, but never some bytes of each. The write moves one
  // cycle closer to the readout start with each frame.
  task automatic taps_across_readout_start();
    localparam int WINDOW = 32;
    localparam int GUARD = 2;
    localparam int LEAD_FIRST = 12;
    logic [31:0] words [2][2] = '{'{32'h0403_0201, 32'h0001_0203}, '{32'h5A23_4628, 32'h0021_5032}};
    int weights [4] = '{2, 4, 8, 6};
    hst_script s = new();
    watchdog_limit = now + 80000;

    // One lopsided peak of 20 counts per zone. Every tap changes by at least
    // 32, which moves the sum of the filter outputs by at least 640 and so
    // the ambient level.
    set_timing(WINDOW, GUARD, GUARD);
    write_reg(ADDR_THRESHOLD, 1);
    for (int z = 0; z < ZONES; z++) begin
      write_reg(ADDR_OFFSET + 12'(4 * z), 0);
      write_reg(ADDR_GAIN + 12'(4 * z), 32'h100);
    end
    for (int w = 0; w < 2; w++) write_reg(ADDR_TAPS + 12'(4 * w), words[0][w]);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < WINDOW; i++)
        for (int k = 0; k < 4; k++)
          if (i % 8 < weights[(p + i / 8) % 4]) s.put(p, i, k, i / 8, 20 + 25 * (i / 8) + 6 * k);

    for (int point = 0; point < 2 * LEAD_FIRST; point++) begin
      int w = point % 2;
      int lead = LEAD_FIRST - point / 2;
      bit known;
      logic [31:0] old_word, next;
      longint readout_at;
      hst_frame f;
      wait_idle();
      old_word = regs.read(ADDR_TAPS + 12'(4 * w), known);
      next = (old_word == words[0][w]) ? words[1][w] : words[0][w];
      scripts.push_back(s);
      write_reg(ADDR_CTRL, 32'h2);
      while (acquiring == null) @(posedge clk_core);
      readout_at = acquiring.start[0] + 3 * (WINDOW + GUARD) + WINDOW + GUARD + 10;
      racing_frame = acquiring.number;
      racing_before = regs.cfg.copy();
      racing_after = with_tap_word(regs.cfg, w, next, 4'hF);

      // every byte torn from the rest must change the results
      for (int b = 0; b < 4 && 4 * w + b < TAPS; b++)
        if (same_words(s, racing_before, with_tap_word(racing_before, w, next, 4'(1 << b)))
            || same_words(s, racing_after, with_tap_word(racing_before, w, next, 4'(1 << b)))
            || same_words(s, racing_before, with_tap_word(racing_after, w, old_word, 4'(1 << b)))
            || same_words(s, racing_after, with_tap_word(racing_after, w, old_word, 4'(1 << b))))
          fail($sformatf("bench stimulus: tap %0d alone does not show in the results", 4 * w + b));

      while (now < readout_at - lead) @(posedge clk_core);
      write_reg(ADDR_TAPS + 12'(4 * w), next);
      wait_done(frames_done + 1);
      f = finished[finished.size() - 1];
      $display("[%0d] config: TAPS%0d written %0d cycles ahead of the readout start of frame %0d, which took the %s word",
               now, w, lead, f.number, (f.choice == 1) ? "new" : (f.choice == 0) ? "old" : "either");
      racing_frame = -1;
    end
    check_status_idle();
  endtask

  // Result stream held back for longer than a frame
  task automatic test_stall();
    watchdog_limit = 40000;
    set_timing(16, 4, 8);
    random_readout_config(0);
    traffic_rate = 70;
    traffic_retarget = 1;
    traffic_on = 1;
    idle_lanes = 4'b1111;
    idle_rate = 20;
    ready_mode = READY_LOW;
    write_reg(ADDR_CTRL, 32'h1);
    wait_read(2);
    $display("[%0d] stall: frame 1 acquired with the buffer full", now);
    cycles(3000);
    if (frames_done != 0) fail("words moved while res_ready was low");
    if (frames_started != 2) fail($sformatf("%0d frames opened while the buffer was full, expected 2", frames_started));
    if (!res_valid) fail("res_valid low with a full buffer");

    // release the stream in bursts
    $display("[%0d] stall: stream released", now);
    ready_mode = READY_RANDOM;
    ready_rate = 50;
    wait_done(2);
    ready_mode = READY_HIGH;
    wait_started(4);
    write_reg(ADDR_CTRL, 32'h0);
    wait_done(4);
    quiet();
    cycles(1500);
    if (frames_started != 4) fail($sformatf("%0d frames ran, expected 4", frames_started));
    check_late_count();
    check_status_idle();
  endtask

  // Core reset, alone or with an APB access in flight
  realtime reset_fall;

  task automatic core_reset_pulse(realtime delay, int length);
    #(delay);
    core_rst_n = 1'b0;
    reset_fall = $realtime;
    #(length * period_ns);
    core_rst_n = 1'b1;
  endtask

  // A hit and a STATUS read right after the release, then reset values
  task automatic after_core_reset();
    apb_result_t r;
    apb_access(0, ADDR_STATUS, 0, 0, r);
    $display("[%0d] core_reset: first access after the release, pslverr %0d", now, r.error);
    if (r.done && !r.error && r.rdata[0]) fail("READY read as set right after a core reset");
    wait_ready();
    quiet();
    check_late_count();
    check_status_idle();
    for (int a = 0; a < 'h100; a += 4) read_check(12'(a));
  endtask

  task automatic test_core_reset();
    apb_result_t r;
    watchdog_limit = 200000;
    hit_after_reset = 1;
    set_timing(40, 4, 8);
    random_readout_config(0);
    traffic_rate = 80;
    traffic_retarget = 1;
    traffic_on = 1;

    // in acquisition, in readout and in the result stream, with traffic
    for (int stage = 0; stage < 3; stage++) begin
      string stages [3] = '{"acquisition", "readout", "the result stream"};
      realtime delays [3] = '{1.9, 2.3, 0.7};
      int lengths [3] = '{3, 5, 2};
      traffic_on = 1;
      if (stage > 0) set_timing(40, 4, 8);
      write_reg(ADDR_CTRL, 32'h1);
      case (stage)
        0: begin
          wait (phase == 1);
          cycles(10);
        end
        1: begin
          wait_read(1);
          cycles(300);
        end
        default: while (oldest_received() < 5) @(posedge clk_core);
      endcase
      $display("[%0d] core_reset: during %s", now, stages[stage]);
      #(delays[stage]) core_rst_n = 1'b0;
      cycles(lengths[stage]);

      // release just ahead of a falling pclk edge, so that the next access has its setup in the first pclk cycle
      @(posedge pclk);
      #(PCLK_PERIOD / 2.0 - 1.0) core_rst_n = 1'b1;
      after_core_reset();
    end
    traffic_on = 0;

    // reset swept across a write of ONCE, a write of WINDOW and a read
    for (int point = 0; point < 36; point++) begin
      int kind = point % 3;
      realtime delay = 3.1 + 6.9 * point;
      int length = 1 + point % 8;
      bit done_before, done_after;
      string outcome;
      logic [31:0] value;

      write_reg(ADDR_GAIN + 12'h14, 32'h1234);
      once_unsure = kind == 0;
      regs.request_at = now;
      fork
        core_reset_pulse(delay, length);
        case (kind)
          0: apb_access(1, ADDR_CTRL, 32'h2, 4'hF, r);
          1: apb_access(1, ADDR_WINDOW, 32'h7, 4'hF, r);
          default: apb_access(0, ADDR_GAIN + 12'h14, 0, 0, r);
        endcase
      join

      // executed before the reset, after it, or either
      done_before = r.done && !r.error && r.end_time < reset_fall;
      done_after = r.done && !r.error && r.end_time > reset_fall + 4 * PCLK_PERIOD + 0.01;
      outcome = done_before ? "ended before it" : done_after ? "ended after it" : "ended across it";
      $display("[%0d] core_reset: point %0d, kind %0d, reset %0.1f ns in for %0d cycles, pslverr %0d, %s", now, point,
               kind, delay, length, r.error, outcome);
      wait_ready();
      cycles(150);
      case (kind)
        0: begin
          if (frames_started > 0) wait_done(frames_done + 1);
          if ((r.error || done_before) && frames_started != 0) fail("ONCE that should have no effect started a frame");
          if (done_after && frames_started != 1) fail("ONCE executed after the core reset did not start one frame");
          if (frames_started > 1) fail("ONCE executed twice across a core reset");
          once_unsure = 0;
        end
        1: begin
          read_reg(ADDR_WINDOW, value);
          if ((r.error || done_before) && value != 256) fail($sformatf("WINDOW %0d, expected the reset value", value));
          if (done_after && value != 7) fail($sformatf("WINDOW %0d, expected the write after the core reset", value));
          if (value != 256 && value != 7) fail($sformatf("WINDOW %0d after an interrupted write", value));
          regs.window = value;
        end
        default: begin
          if (done_before && r.rdata != 32'h1234) fail($sformatf("read before the core reset returned 0x%08h", r.rdata));
          if (done_after && r.rdata != 32'h100) fail($sformatf("read after the core reset returned 0x%08h", r.rdata));
          if (r.done && !r.error && r.rdata != 32'h1234 && r.rdata != 32'h100)
            fail($sformatf("read across a core reset returned 0x%08h", r.rdata));
        end
      endcase
      quiet();
      check_late_count();
      check_status_idle();
    end

    // the next frame done_after all this
    $display("[%0d] core_reset: frame after the resets", now);
    hit_after_reset = 0;
    set_timing(24, 4, 8);
    random_readout_config(0);
    traffic_on = 1;
    one_frame();
    quiet();
    check_hits(finished[finished.size() - 1]);
    check_late_count();
    check_status_idle();
  endtask

  // APB reset at every phase of an access
  task automatic test_apb_reset();
    apb_result_t r, first;
    logic [31:0] value, old_offset;
    watchdog_limit = 200000;
    set_timing(1, 0, 0);
    write_reg(ADDR_OFFSET + 12'hC, 32'h0);
    for (int point = 0; point < 48; point++) begin
      int kind = point % 3;
      realtime delay = 1.3 + 5.3 * point;
      realtime fall;
      int length = 1 + point % 3;
      int started = frames_started;
      bit executed, skipped;
      string outcome;

      wait_idle();
      read_reg(ADDR_OFFSET + 12'hC, old_offset);
      once_unsure = kind == 0;
      regs.request_at = now;
      fork
        begin
          @(negedge pclk);
          #(delay);
          presetn = 1'b0;
          fall = $realtime;
          #(length * PCLK_PERIOD + 1.7);
          presetn = 1'b1;
        end
        case (kind)
          0: apb_access(1, ADDR_CTRL, 32'h2, 4'hF, r);
          1: apb_access(1, ADDR_OFFSET + 12'hC, 32'h1000 + point, 4'h3, r);
          default: apb_access(0, ADDR_WINDOW, 0, 0, r);
        endcase
      join

      // the first access after the release
      apb_access(0, ADDR_ID, 0, 0, first);
      if (!first.done || first.error || first.rdata !== ID_VALUE)
        fail($sformatf("first access after presetn read 0x%08h", first.rdata));

      // taken by the core, never seen, or either
      executed = r.done || (r.setup_edge > 0 && fall > r.setup_edge + 2 * PCLK_PERIOD + 0.01);
      skipped = !r.done && (r.setup_edge == 0 || fall < r.setup_edge);
      outcome = executed ? "executed" : skipped ? "not seen" : "either";
      $display("[%0d] apb_reset: point %0d, kind %0d, presetn %0.1f ns in for %0d cycles, %s", now, point, kind,
               delay, length, outcome);
      cycles(200);
      case (kind)
        0: begin
          if (frames_started > started) wait_done(frames_done + 1);
          cycles(200);
          if (frames_started - started > 1) fail("ONCE executed twice across presetn");
          if (executed && frames_started == started) fail("ONCE passed to the core before presetn was lost");
          if (skipped && frames_started != started) fail("ONCE cut off before the slave saw it started a frame");
          once_unsure = 0;
        end
        1: begin
          read_reg(ADDR_OFFSET + 12'hC, value);
          if (executed && value != 32'h1000 + point) fail($sformatf("OFFSET3 0x%08h, expected the interrupted write", value));
          if (skipped && value != old_offset) fail($sformatf("OFFSET3 0x%08h, expected its old value", value));
          if (value != old_offset && value != 32'h1000 + point)
            fail($sformatf("OFFSET3 reads 0x%08h after an interrupted write", value));
          regs.cfg.offsets[3] = value[15:0];
        end
        default: read_check(ADDR_WINDOW);
      endcase
    end

    // presetn in the second half of the cycle in which pready is high, while psel and penable still hold the ONCE
    for (int point = 0; point < 3; point++) begin
      int started;
      wait_idle();
      started = frames_started;
      fork
        begin
          wait (apb_pready === 1'b1);
          @(negedge pclk);
          #(PCLK_PERIOD / 2.0 - 1.0 - 3.0 * point) presetn = 1'b0;
          #(PCLK_PERIOD + 2.0) presetn = 1'b1;
        end
        write_reg(ADDR_CTRL, 32'h2);
      join
      $display("[%0d] apb_reset: presetn as pready ends a write of ONCE, point %0d", now, point);
      wait_done(frames_done + 1);
      cycles(300);
      if (frames_started - started != 1)
        fail($sformatf("ONCE cut off in its last cycle by presetn started %0d frames", frames_started - started));
    end
    wait_idle();

    // ONCE with its setup phase in the first pclk cycle after presetn. Its access phase edge is
    // the second edge after the release, the last one at which the slave's synchronizer holds it in reset.
    for (int point = 0; point < 4; point++) begin
      int started;
      wait_idle();
      started = frames_started;
      @(negedge pclk);
      #2.0 presetn = 1'b0;
      repeat (2 + point % 2) @(posedge pclk);
      #(PCLK_PERIOD / 2.0 - 1.0 - 0.3 * point) presetn = 1'b1;
      write_reg(ADDR_CTRL, 32'h2);
      $display("[%0d] apb_reset: ONCE in the first cycle after presetn, point %0d", now, point);
      wait_done(frames_done + 1);
      cycles(300);
      if (frames_started - started != 1)
        fail($sformatf("ONCE in the first cycle after presetn started %0d frames", frames_started - started));
    end
    wait_idle();

    // presetn alone in acquisition and in readout, with traffic and a read in flight
    set_timing(48, 4, 8);
    traffic_rate = 90;
    traffic_retarget = 1;
    traffic_on = 1;
    write_reg(ADDR_CTRL, 32'h1);
    for (int stage = 0; stage < 2; stage++) begin
      string stages [2] = '{"acquisition", "readout"};
      if (stage == 0) wait (phase == 2);
      else wait_read(frames_read + 1);
      $display("[%0d] apb_reset: presetn during %s", now, stages[stage]);
      fork
        begin
          @(negedge pclk);
          #(3.3 + 4.1 * stage);
          presetn = 1'b0;
          #(2 * PCLK_PERIOD + 0.9);
          presetn = 1'b1;
        end
        apb_access(0, ADDR_HITS + 12'(4 * stage), 0, 0, r);
      join
      read_check(ADDR_ID);
      read_check(ADDR_CTRL);
    end
    write_reg(ADDR_CTRL, 32'h0);
    wait_idle();
    check_hits(finished[finished.size() - 1]);
    quiet();
    check_late_count();
    check_status_idle();
  endtask

  // Word addresses that hold a register
  function automatic bit mapped_word(int word);
    return word < 'h0C || word == int'(ADDR_BLANK >> 2) || (word >= 'h10 && word < 'h13)
           || (word >= 'h20 && word < 'h40);
  endfunction

  // Reset values, access rules and counters
  task automatic test_registers();
    logic [31:0] value, expected;
    logic [11:0] rw [$];
    logic [11:0] unmapped [$] = '{12'h034, 12'h038, 12'h03C, 12'h04C, 12'h050, 12'h07C, 12'h100,
                                  12'h10C, 12'h1C0, 12'h200, 12'h40C, 12'h80C, 12'hFFC};
    logic [11:0] byte_aliases [] = '{12'h00D, 12'h00E, 12'h00F, 12'h0C7};
    int guards [] = '{63, 33, 32, 31, 0, 5};
    longint before_clear, after_clear;
    apb_result_t r;
    watchdog_limit = 160000;

    // reset values, some while the slices clear
    assert_resets();
    cycles(6);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    read_reg(ADDR_STATUS, value);
    if (value !== 32'h0) fail($sformatf("STATUS 0x%08h while the slices clear, expected 0", value));
    read_check(ADDR_ID);
    read_check(ADDR_WINDOW);
    wait_ready();
    for (int a = 0; a < 'h100; a += 4) read_check(12'(a));
    for (int k = 0; k < 4; k++) begin
      read_reg(ADDR_HITS + 12'(4 * k), value);
      if (value !== 0) fail($sformatf("HITS%0d resets to %0d", k, value));
    end
    check_late_count();
    check_status_idle();

    // read and write of every register
    $display("[%0d] registers: read and write", now);
    for (int a = 'h0C; a <= 'h18; a += 4) rw.push_back(12'(a));
    for (int a = 'h40; a < 'h100; a += 4) if (a < 'h4C || a >= 'h80) rw.push_back(12'(a));
    foreach (rw[i]) begin
      write_reg(rw[i], $urandom);
      read_check(rw[i]);
    end
    foreach (guards[i]) begin
      write_reg(ADDR_GUARD, guards[i]);
      read_check(ADDR_GUARD);
    end
    write_reg(ADDR_LATENCY, 32'hFFFF_FFFF);
    read_check(ADDR_LATENCY);

    // byte strobes
    $display("[%0d] registers: byte strobes", now);
    foreach (rw[i]) begin
      write_reg(rw[i], $urandom, 4'($urandom));
      read_check(rw[i]);
    end

    // BLANK keeps bits 8:0, then goes back to 0 for the frames below
    $display("[%0d] registers: BLANK", now);
    write_reg(ADDR_BLANK, 32'hFFFF_FFFF);
    read_check(ADDR_BLANK);
    write_reg(ADDR_BLANK, 32'h0000_0012, 4'b0001);
    read_check(ADDR_BLANK);
    write_reg(ADDR_BLANK, 32'h0000_00FF, 4'b0010);
    read_check(ADDR_BLANK);
    write_reg(ADDR_BLANK, 32'hFFFF_FEFF, 4'b1101);
    read_check(ADDR_BLANK);
    write_reg(ADDR_BLANK, 32'h0000_0100, 4'b0010);
    read_check(ADDR_BLANK);
    write_reg(ADDR_BLANK, 32'h0);
    read_check(ADDR_BLANK);

    // read-only, unmapped and alias addresses
    $display("[%0d] registers: read-only and unmapped", now);
    write_reg(ADDR_WINDOW, 32'h0000_1234);
    write_reg(ADDR_ID, 32'h0);
    for (int k = 0; k < 4; k++) write_reg(ADDR_HITS + 12'(4 * k), 32'hFFFF_FFFF);

    // add every unmapped word one address bit away from a mapped one
    for (int word = 0; word < 1024; word++)
      if (mapped_word(word))
        for (int b = 0; b < 10; b++)
          if (!mapped_word(word ^ (1 << b)) && !(12'((word ^ (1 << b)) << 2) inside {unmapped}))
            unmapped.push_back(12'((word ^ (1 << b)) << 2));
    $display("[%0d] registers: %0d unmapped words", now, unmapped.size());
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      read_reg(unmapped[i], value);
      if (value !== 0) fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[i], value));
    end
    for (int a = 0; a < 'h100; a += 4) read_check(12'(a));
    foreach (byte_aliases[i]) read_check(byte_aliases[i]);
    write_reg(12'h013, 32'h9);
    read_check(ADDR_GUARD);
    for (int k = 0; k < 4; k++) begin
      read_reg(ADDR_HITS + 12'(4 * k), value);
      if (value !== 0) fail($sformatf("HITS%0d reads %0d after a write", k, value));
    end
    check_status_idle();

    // CTRL: ONCE reads as 0 and needs its byte strobe
    $display("[%0d] registers: CTRL", now);
    set_timing(3, 1, 2);
    write_reg(ADDR_CTRL, 32'h2, 4'b1110);
    cycles(200);
    if (frames_started != 0) fail("ONCE without its byte strobe started a frame");
    write_reg(ADDR_CTRL, 32'h2);
    read_check(ADDR_CTRL);
    wait_done(1);
    check_status_idle();

    // HITS of one frame
    $display("[%0d] registers: HITS and BUSY", now);
    begin
      hst_script s = new();
      for (int k = 0; k < 4; k++)
        for (int i = 0; i <= k * 3; i++) s.put(i % 4, i / 4, k, i % 4, 9 * i + k);
      one_frame(s);
      check_hits(finished[finished.size() - 1]);
    end

    // BUSY and FRAME during acquisition and readout
    set_timing(400, 8, 8);
    write_reg(ADDR_CTRL, 32'h2);
    wait_started(3);
    read_reg(ADDR_STATUS, value);
    expected = {14'b0, regs.sat_sticky, regs.late_sticky, 2'b0, 6'd2, 6'b0, 1'b1, 1'b1};
    if (value !== expected) fail($sformatf("STATUS 0x%08h during acquisition, expected 0x%08h", value, expected));
    for (int k = 0; k < 4; k++) begin
      read_reg(ADDR_HITS + 12'(4 * k), value);
      if (value !== 0) fail($sformatf("HITS%0d %0d after a frame start, expected 0", k, value));
    end
    wait_read(3);
    cycles(30);
    read_reg(ADDR_STATUS, value);
    expected = {14'b0, regs.sat_sticky, regs.late_sticky, 2'b0, 6'd3, 6'b0, 1'b1, 1'b1};
    if (value !== expected) fail($sformatf("STATUS 0x%08h during readout, expected 0x%08h", value, expected));
    wait_done(3);
    cycles(20);
    check_status_idle();

    // LATE and LATE_COUNT
    $display("[%0d] registers: LATE_COUNT", now);
    injected[now + 3] = {4'b1001, 8'h00, 28'h0};
    cycles(20);
    check_late_count();
    read_reg(ADDR_STATUS, value);
    if (value[16] !== 1'b1) fail("STATUS.LATE not set by a hit outside a frame");
    write_reg(ADDR_STATUS, 32'h1_0000, 4'b1011);
    check_status_idle();
    write_reg(ADDR_LATE_COUNT, 32'h0, 4'b0000);
    check_late_count();
    write_reg(ADDR_LATE_COUNT, 32'h0, 4'b0100);
    check_late_count();
    write_reg(ADDR_STATUS, 32'h1_0000, 4'b0100);
    check_status_idle();

    // a clear in the middle of dropped hits
    idle_lanes = 4'b1111;
    idle_rate = 100;
    cycles(40);
    before_clear = drop_total;
    apb_access(1, ADDR_LATE_COUNT, 32'h0, 4'h1, r);
    after_clear = drop_total;
    cycles(30);
    idle_rate = 0;
    cycles(20);
    read_reg(ADDR_LATE_COUNT, value);
    if (value > drop_total - before_clear + 16 || value < drop_total - after_clear)
      fail($sformatf("LATE_COUNT %0d after a clear during drops, expected %0d to %0d", value,
                     drop_total - after_clear, drop_total - before_clear + 16));
    regs.late_count = value;

    // saturation
    $display("[%0d] registers: LATE_COUNT saturation", now);
    idle_rate = 100;
    cycles(16500);
    idle_rate = 0;
    cycles(20);
    check_late_count();
    idle_rate = 100;
    cycles(100);
    quiet();
    check_late_count();
    write_reg(ADDR_LATE_COUNT, 32'h1);
    check_late_count();
    write_reg(ADDR_STATUS, 32'h3_0000);
    check_status_idle();

    // empty frames back to back until the frame number wraps
    $display("[%0d] registers: FRAME past 63", now);
    set_timing(1, 0, 0);
    write_reg(ADDR_CTRL, 32'h1);
    wait_started(frames_started + 64);
    write_reg(ADDR_CTRL, 32'h0);
    wait_idle();
    check_status_idle();

    // resets straight from the pins in test mode
    $display("[%0d] registers: test mode", now);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    cycles(3);
    test_mode = 1'b1;
    cycles(3);
    #1.1 core_rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    #3.3 presetn = 1'b1;
    read_check(ADDR_ID);
    read_check(ADDR_GAIN + 12'h3C);
    wait_ready();
    begin
      hst_script s = new();
      set_timing(8, 2, 4);
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 6; i++) s.put(i % 4, 2 * i, k, (k + i) % 4, 11 * k + i);
      one_frame(s);
      check_hits(finished[finished.size() - 1]);
    end

    // presetn from the pin cuts off a read that waits for its acknowledge
    fork
      begin
        @(negedge pclk);
        #(2.5 * PCLK_PERIOD + 4.0);
        presetn = 1'b0;
        #(PCLK_PERIOD);
        presetn = 1'b1;
      end
      apb_access(0, ADDR_GAIN, 0, 0, r);
    join
    if (r.done) fail("read done across presetn in test mode");
    for (int a = 0; a < 'h100; a += 4) read_check(12'(a));
    quiet();
    check_late_count();
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Near-field blanking
  // ------------------------------------------------------------------

  localparam int BLANK_WINDOW = 160;
  localparam int NEAR_BLANK = 16;

  string blank_part;
  int blank_errors_at;
  int blank_used [4][4];
  int blank_slots;
  int blank_report_worst = -1;

  task automatic blank_begin(string part);
    blank_part = part;
    blank_errors_at = errors;
    $display("[%0d] blank: %s", now, part);
  endtask

  task automatic blank_end();
    if (errors == blank_errors_at) $display("[%0d] blank: %s pass", now, blank_part);
    else $display("[%0d] blank: %s FAIL, %0d errors", now, blank_part, errors - blank_errors_at);
  endtask

  // Script whose hits fill each lane's sub-frames from their first cycle
  function automatic hst_script blank_script(int slots = BLANK_WINDOW);
    hst_script s = new();
    foreach (blank_used[p, k]) blank_used[p][k] = 0;
    blank_slots = slots;
    return s;
  endfunction

  // Put count hits of one zone on one fine bin, each in a cycle of its own
  task automatic put_counts(hst_script s, int zone, int fine, int count);
    int lane = zone / 4;
    int p = 3 - fine % 4;
    if (fine < 0 || fine >= FINE_BINS) begin
      fail($sformatf("bench stimulus: fine bin %0d", fine));
      return;
    end
    repeat (count) begin
      if (blank_used[p][lane] >= blank_slots) begin
        fail($sformatf("bench stimulus: lane %0d has no cycle left in sub-frame %0d", lane, p));
        return;
      end
      s.put(p, blank_used[p][lane], lane, zone % 4, fine / 4);
      blank_used[p][lane]++;
    end
  endtask

  // Word of one zone in the last frame reported
  function automatic logic [47:0] reported(int zone);
    logic [47:0] word = 'x;
    for (int i = words_seen.size() - ZONES; i < words_seen.size(); i++)
      if (i >= 0 && words_seen[i][47:44] == 4'(zone)) word = words_seen[i];
    return word;
  endfunction

  // Peak of one zone where the stimulus put it, with OFFSET at 0
  task automatic expect_peak(int zone, int fine, bit as_edge);
    logic [47:0] word = reported(zone);
    int position = int'(word[17:0]);
    bit close = position >= 256 * fine - 128 && position <= 256 * fine + 128;
    if (word[40] !== as_edge || (as_edge && position != 256 * fine) || !close)
      fail($sformatf("zone %0d: %s, expected its peak %s fine bin %0d", zone, word_text(word),
                     as_edge ? "as an edge at" : "near", fine));
  endtask

  // Reset taps, or a single centre tap of the given height
  task automatic set_taps(bit impulse, int height = 1);
    for (int w = 0; w < 3; w++) begin
      logic [31:0] word = '0;
      for (int b = 0; b < 4; b++)
        word[8 * b +: 8] = !impulse ? tap_reset(4 * w + b) : (4 * w + b == (TAPS - 1) / 2) ? 8'(height) : 8'd0;
      write_reg(ADDR_TAPS + 12'(4 * w), word);
    end
  endtask

  // A cover glass return around bin 3 to 5 of every zone, and a weaker
  // target from bin 40 on that it outshines while BLANK is 0
  function automatic int near_bin(int zone);
    return 3 + zone % 3;
  endfunction

  function automatic int far_bin(int zone);
    return 40 + 29 * zone;
  endfunction

  task automatic near_far_script(output hst_script s);
    s = blank_script();
    for (int z = 0; z < ZONES; z++) begin
      put_counts(s, z, near_bin(z) - 1, 12);
      put_counts(s, z, near_bin(z), 24);
      put_counts(s, z, near_bin(z) + 1, 12);
      put_counts(s, z, far_bin(z), 16);
      put_counts(s, z, far_bin(z) + 1, 10);
    end
  endtask

  task automatic expect_near_far(bit far);
    for (int z = 0; z < ZONES; z++) expect_peak(z, far ? far_bin(z) : near_bin(z), 0);
  endtask

  // One frame of the near and far script, checked against where its peaks must lie
  task automatic near_far_frame(bit far);
    hst_script s;
    near_far_script(s);
    one_frame(s);
    expect_near_far(far);
  endtask

  // Outputs around BLANK = b, with the impulse taps, where the peak of
  // most zones lands on b beside a larger blanked output
  task automatic on_blank_frame(int b);
    hst_script s = blank_script();
    int peaks [ZONES];
    bit edges [ZONES];
    foreach (peaks[z]) begin
      peaks[z] = b;
      edges[z] = 1;
    end

    // larger outputs just below BLANK, and a true peak on BLANK
    put_counts(s, 0, b - 1, 30);
    put_counts(s, 0, b, 10);
    put_counts(s, 1, b - 1, 20);
    put_counts(s, 1, b, 10);
    put_counts(s, 2, b - 1, 12);
    put_counts(s, 2, b, 10);
    put_counts(s, 2, b + 1, 9);
    put_counts(s, 3, b - 1, 11);
    put_counts(s, 3, b, 10);
    put_counts(s, 3, b + 1, 2);
    put_counts(s, 4, b - 1, 5);
    put_counts(s, 4, b, 10);
    put_counts(s, 4, b + 1, 5);

    // one bin above BLANK, fitted with the output on BLANK as its neighbour
    put_counts(s, 5, b - 1, 50);
    put_counts(s, 5, b, 8);
    put_counts(s, 5, b + 1, 10);
    put_counts(s, 5, b + 2, 3);
    peaks[5] = b + 1;
    edges[5] = 0;

    // ties keep the first maximum from BLANK up
    put_counts(s, 6, b, 9);
    put_counts(s, 6, b + 40, 9);
    put_counts(s, 7, b, 5);
    put_counts(s, 7, b + 2, 2);
    put_counts(s, 7, b + 3, 9);
    put_counts(s, 7, b + 4, 1);
    peaks[7] = b + 3;
    edges[7] = 0;

    // nothing from BLANK up, or only a little
    put_counts(s, 8, b - 1, 25);
    if (b > 30) put_counts(s, 8, b - 30, 25);
    put_counts(s, 9, 0, 40);
    put_counts(s, 9, b - 1, 3);
    put_counts(s, 9, b, 1);

    // the top edge above a peak on BLANK
    put_counts(s, 10, 511, 6);
    put_counts(s, 10, b, 5);
    put_counts(s, 10, b - 1, 20);
    peaks[10] = 511;

    // equal outputs on and above BLANK, and the largest offset one bin up
    put_counts(s, 11, b - 1, 30);
    put_counts(s, 11, b, 20);
    put_counts(s, 11, b + 1, 20);
    put_counts(s, 12, b - 1, 60);
    put_counts(s, 12, b, 3);
    put_counts(s, 12, b + 1, 7);
    put_counts(s, 12, b + 2, 7);
    peaks[12] = b + 1;
    edges[12] = 0;

    // a peak on BLANK with an empty bin below, a dark zone and a falling ramp
    if (b > 1) put_counts(s, 13, b - 2, 60);
    put_counts(s, 13, b, 4);
    put_counts(s, 13, b + 1, 2);
    for (int i = 0; i < 5; i++) put_counts(s, 15, b - 1 + i, 25 - i);

    write_reg(ADDR_BLANK, b);
    one_frame(s);
    for (int z = 0; z < ZONES; z++) expect_peak(z, peaks[z], edges[z]);
  endtask

  // Every zone peaks on bin 511, the only bin searched, and its ambient is
  // that bin's output over 512. Larger outputs below it are all blanked.
  task automatic blank_511_frame();
    hst_script s = blank_script();
    for (int z = 0; z < ZONES; z++) begin
      put_counts(s, z, 511, 12 * (z % 4));
      put_counts(s, z, 510, 30);
      put_counts(s, z, 100 + 20 * z, 40);
    end
    set_taps(1, 127);
    write_reg(ADDR_BLANK, 511);
    one_frame(s);
    for (int z = 0; z < ZONES; z++) begin
      int peak = 127 * 12 * (z % 4);
      logic [47:0] word = reported(z);
      expect_peak(z, 511, 1);
      if (word[39:24] !== 16'(peak - peak / 512) || word[43] !== (peak > 0))
        fail($sformatf("zone %0d: %s, expected amplitude %0d from output %0d and ambient %0d",
                       z, word_text(word), peak - peak / 512, peak, peak / 512));
    end
  endtask

  // With negative taps and BLANK 500 every searched output can lie below
  // the ambient, which BLANK 0 never allows: A < 0 gives amplitude 0.
  task automatic negative_peak_frame();
    hst_script s = blank_script();
    for (int z = 0; z < ZONES; z++) begin
      case (z % 4)
        0: for (int n = 500; n < FINE_BINS; n++) put_counts(s, z, n, 10);
        1: put_counts(s, z, 511, 3);
        2: ;
        default: for (int n = 497; n < FINE_BINS; n++) put_counts(s, z, n, 4);
      endcase
    end
    write_reg(ADDR_TAPS, 32'hFFFF_FFFF);
    write_reg(ADDR_TAPS + 12'h4, 32'h00FF_FFFF);
    write_reg(ADDR_TAPS + 12'h8, 32'h0);
    write_reg(ADDR_THRESHOLD, 0);
    write_reg(ADDR_BLANK, 500);
    one_frame(s);
    for (int z = 0; z < ZONES; z++) begin
      logic [47:0] word = reported(z);
      bit negative = z % 4 == 0 || z % 4 == 3;
      if ($isunknown(word) || word[43] !== !negative || (negative && word[39:24] !== 16'd0))
        fail($sformatf("zone %0d: %s, expected valid %0d%s", z, word_text(word), !negative,
                       negative ? " and amplitude 0 with every searched output below the ambient" : ""));
    end
  endtask

  // Every tap at -1 over flat zones of 10 counts. The outputs are -70 inside
  // and rise to -40 at both ends, so the peak lies at bin 0 with BLANK 0 and
  // at bin 511 with BLANK 256, where it falls below the ambient. Zone 7 has a
  // gain of 3 and zone 9 a hole at bins 400 to 406, whose output 0 at bin 403
  // is the peak.
  localparam int NEGATIVE_WINDOW = 1280;

  task automatic negative_taps_setup();
    set_timing(NEGATIVE_WINDOW, 4, 8);
    write_reg(ADDR_TAPS, 32'hFFFF_FFFF);
    write_reg(ADDR_TAPS + 12'h4, 32'hFFFF_FFFF);
    write_reg(ADDR_TAPS + 12'h8, 32'h0);
    write_reg(ADDR_THRESHOLD, 64);
    for (int z = 0; z < ZONES; z++) begin
      write_reg(ADDR_OFFSET + 12'(4 * z), 0);
      write_reg(ADDR_GAIN + 12'(4 * z), (z == 7) ? 32'h300 : 32'h100);
    end
  endtask

  // Whole word of one zone in the last frame, as worked out by hand
  task automatic expect_word(int zone, bit valid, bit at_edge, int amplitude, int position);
    logic [47:0] word = reported(zone);
    logic [5:0] frame = 6'(finished[finished.size() - 1].number);
    logic [47:0] expected = {4'(zone), valid, 1'b0, 1'b0, at_edge, 16'(amplitude), frame, 18'(position)};
    if (word !== expected)
      fail($sformatf("zone %0d: %s, expected %s", zone, word_text(word), word_text(expected)));
  endtask

  task automatic negative_taps_frame(int b);
    hst_script s = blank_script(NEGATIVE_WINDOW);
    for (int n = 0; n < FINE_BINS; n++) begin
      put_counts(s, 0, n, 10);
      put_counts(s, 7, n, 10);
      put_counts(s, 9, n, (n >= 400 && n <= 406) ? 0 : 10);
    end
    write_reg(ADDR_BLANK, b);
    one_frame(s);
    $display("[%0d] blank: negative taps at BLANK %0d, %s", now, b, word_text(reported(0)));
    if (TAPS != 7) return;

    // BLANK 0: ambient floor(-35720 / 512) = -70; BLANK 256: floor(-17860 / 512) = -35
    if (b == 0) begin
      expect_word(0, 0, 1, 30, 0);
      expect_word(7, 0, 1, 90, 0);
      expect_word(9, 1, 0, 69, 256 * 403);
    end else begin
      expect_word(0, 0, 1, 0, 256 * 511);
      expect_word(7, 0, 1, 0, 256 * 511);
      expect_word(9, 0, 0, 34, 256 * 403);
    end
  endtask

  task automatic blank_random_write();
    int value;
    case ($urandom_range(5))
      0: value = 0;
      1: value = 1;
      2: value = 511;
      3: value = $urandom_range(2, 16);
      default: value = $urandom_range(0, 511);
    endcase
    write_reg(ADDR_BLANK, value | ($urandom_range(1) << $urandom_range(9, 31)), 4'($urandom_range(1, 15)));
  endtask

  // ------------------------------------------------------------------
  // Review cases of the blanking change: 7 taps (1, 2, 3, 4, 3, 2, 1),
  // GAIN 256, OFFSET 0, THRESHOLD 16, 4 counts in every bin, a target of
  // 8 counts at bin 300 and a near return of 400 counts in bins 0 to 5
  // ------------------------------------------------------------------

  localparam int REVIEW_WINDOW = 2400;
  localparam int REVIEW_GUARD = 8;
  localparam int REVIEW_THRESHOLD = 16;
  localparam int REVIEW_TARGET = 300;

  // Zone kinds, rotated so that every lane and local zone holds each
  localparam int ZONE_RETURN = 0;
  localparam int ZONE_BARE = 1;
  localparam int ZONE_ON_BLANK = 2;
  localparam int ZONE_DARK = 3;

  function automatic int review_kind(int zone);
    return (zone % 4 - zone / 4 + 4) % 4;
  endfunction

  task automatic review_setup(int window, int guard);
    set_timing(window, guard, 8);
    write_reg(ADDR_THRESHOLD, REVIEW_THRESHOLD);
    write_reg(ADDR_TAPS, 32'h0403_0201);
    write_reg(ADDR_TAPS + 12'h4, 32'h0001_0203);
    write_reg(ADDR_TAPS + 12'h8, 32'h0);
    for (int z = 0; z < ZONES; z++) begin
      write_reg(ADDR_OFFSET + 12'(4 * z), 0);
      write_reg(ADDR_GAIN + 12'(4 * z), 256);
    end
  endtask

  // Base zone, with the near return and the target where asked
  task automatic put_base_zone(hst_script s, int zone, bit near, bit target);
    for (int n = 0; n < FINE_BINS; n++)
      put_counts(s, zone, n, 4 + ((near && n < 6) ? 400 : 0) + ((target && n == REVIEW_TARGET) ? 8 : 0));
  endtask

  // Fields of one zone's word in the last frame, -1 for a field left unchecked
  task automatic expect_fields(string row, int zone, int position, int at_edge, int valid = -1,
                               int amplitude = -1, int saturated = -1);
    logic [47:0] word = reported(zone);
    if ($isunknown(word) || (position >= 0 && int'(word[17:0]) != position)
        || (at_edge >= 0 && word[40] !== 1'(at_edge)) || (valid >= 0 && word[43] !== 1'(valid))
        || (amplitude >= 0 && int'(word[39:24]) != amplitude) || (saturated >= 0 && word[42] !== 1'(saturated)))
      fail($sformatf("%s, zone %0d: %s; expected position %0d edge %0d valid %0d amplitude %0d saturated %0d (-1 unchecked)",
                     row, zone, word_text(word), position, at_edge, valid, amplitude, saturated));
  endtask

  // One frame of the review zones at BLANK b, each zone checked against its row
  task automatic review_frame(int b);
    hst_script s = blank_script(REVIEW_WINDOW);
    int bare_amplitude = -1;
    for (int z = 0; z < ZONES; z++) begin
      int kind = review_kind(z);
      if (kind == ZONE_DARK) continue;
      put_base_zone(s, z, kind == ZONE_RETURN, kind != ZONE_ON_BLANK);
      if (kind == ZONE_ON_BLANK) begin
        put_counts(s, z, 100, 40);
        put_counts(s, z, 101, 30);
      end
    end
    write_reg(ADDR_BLANK, b);
    read_check(ADDR_BLANK);
    one_frame(s);
    $display("[%0d] blank: review zones at BLANK %0d reported", now, b);

    // B1 and B2 on the zone with the return, B4 on the peak at 100, and dark zones on BLANK
    for (int z = 0; z < ZONES; z++) begin
      int kind = review_kind(z);
      logic [47:0] word = reported(z);
      string row = "dark zone";
      int position = 256 * b;
      int at_edge = 1;
      int valid = 0;
      int amplitude = 0;
      if (kind == ZONE_RETURN && b < 9) begin
        row = (b == 0) ? "B1" : "B2";
        position = (b == 0) ? -1 : 256 * b;
        at_edge = (b == 0) ? 0 : 1;
        valid = (b == 6) ? 1 : -1;
        amplitude = -1;
      end else if (kind == ZONE_RETURN || kind == ZONE_BARE) begin
        row = (kind == ZONE_RETURN) ? "B1" : "B1 without the return";
        position = 256 * REVIEW_TARGET;
        at_edge = 0;
        valid = 1;
        amplitude = (kind == ZONE_BARE && b == 0) ? 32 : -1;
        if (kind == ZONE_BARE) bare_amplitude = int'(word[39:24]);
      end else if (kind == ZONE_ON_BLANK) begin
        row = "B4";
        position = (b < 100) ? 25696 : 256 * b;
        at_edge = (b < 100) ? 0 : 1;
        valid = -1;
        amplitude = -1;
      end
      expect_fields($sformatf("%s at BLANK %0d", row, b), z, position, at_edge, valid, amplitude, 0);
      if (kind == ZONE_RETURN && b == 0 && (word[17:0] < 18'(256 * 3 - 128) || word[17:0] > 18'(256 * 3 + 128)))
        fail($sformatf("B1 at BLANK 0, zone %0d: %s, expected the peak at fine bin 3", z, word_text(word)));
    end

    // the zones with and without the return agree once the return is blanked
    for (int z = 0; z < ZONES; z++) begin
      int amplitude = int'(reported(z)[39:24]);
      if (review_kind(z) != ZONE_RETURN || b < 9) continue;
      if (b == 9 && (amplitude < 31 || amplitude > 33))
        fail($sformatf("B1 at BLANK 9, zone %0d: amplitude %0d, more than one count from 32", z, amplitude));
      if (amplitude != bare_amplitude)
        fail($sformatf("B1 at BLANK %0d, zone %0d: amplitude %0d, the zone without the return %0d",
                       b, z, amplitude, bare_amplitude));
    end
  endtask

  // Row B3 holds bin 0 at 65,535, which takes 65,535 hits of one lane in
  // sub-frame 3. A sub-frame takes at most WINDOW + GUARD = 65,567 hits a
  // lane, so of the base counts in sub-frame 3 (bins 4m) only those at bins
  // 4, 296, 300 and 304 are kept, the ones that outputs 0 to 3 and 297 to
  // 303 read.
  task automatic review_saturated_frame(int b);
    hst_script s = blank_script(65535 + 32);
    for (int z = 0; z < ZONES; z++) begin
      if (review_kind(z) != ZONE_RETURN) continue;
      for (int n = 0; n < FINE_BINS; n++) begin
        int count = (n % 4 != 0 || n == 4 || (n >= 296 && n <= 304)) ? 4 : 0;
        if (n == 0) count = COUNT_MAX;
        if (n == REVIEW_TARGET) count += 8;
        put_counts(s, z, n, count);
      end
    end
    write_reg(ADDR_BLANK, b);
    one_frame(s);
    $display("[%0d] blank: saturated zones at BLANK %0d reported", now, b);
    for (int z = 0; z < ZONES; z++) begin
      bit saturated = review_kind(z) == ZONE_RETURN;
      expect_fields($sformatf("B3 at BLANK %0d", b), z, saturated ? 256 * REVIEW_TARGET : 256 * b, !saturated,
                    saturated ? -1 : 0, saturated ? -1 : 0, saturated);
    end
  endtask

  // Core reset in a frame after BLANK was written; the register and the
  // next frame must be back at BLANK 0
  task automatic blank_reset(bit in_readout);
    logic [31:0] value;
    hst_script s;
    write_reg(ADDR_BLANK, NEAR_BLANK);
    near_far_script(s);
    scripts.push_back(s);
    write_reg(ADDR_CTRL, 32'h2);
    if (in_readout) begin
      wait_read(frames_read + 1);
      cycles(300);
    end else begin
      wait (phase == 1);
      cycles(10);
    end
    #(1.9) core_rst_n = 1'b0;
    cycles(3);
    @(posedge pclk);
    #(PCLK_PERIOD / 2.0 - 1.0) core_rst_n = 1'b1;
    after_core_reset();
    read_reg(ADDR_BLANK, value);
    if (value !== 32'h0) fail($sformatf("BLANK reads %0d after a core reset", value));
    set_timing(BLANK_WINDOW, 4, 8);
    near_far_frame(0);
  endtask

  task automatic test_blank();
    hst_script s;
    int first_started, first_done;
    int racing_leads [] = '{14, 11, 8, 6, 4, 2};
    string review_parts [] = '{"review B1: near return at BLANK 0 and 9", "review B2: BLANK 6, 7, 8 and 9",
                               "review B4: peak on BLANK 99, 100 and 101"};
    int review_blanks [] = '{0, 9, 6, 7, 8, 9, 99, 100, 101};
    int review_part [] = '{0, 0, 1, 1, 1, 1, 2, 2, 2};
    watchdog_limit = 1500000;
    set_timing(BLANK_WINDOW, 4, 8);

    // BLANK 0 reports the near return, as release 1.3 does, and BLANK hides it
    blank_begin("near return");
    near_far_frame(0);
    write_reg(ADDR_BLANK, NEAR_BLANK);
    read_check(ADDR_BLANK);
    near_far_frame(1);
    write_reg(ADDR_BLANK, 0);
    near_far_frame(0);
    blank_end();

    // peaks on BLANK beside larger blanked outputs, the outputs equal to the counts
    blank_begin("peak on BLANK");
    write_reg(ADDR_THRESHOLD, 1);
    set_taps(1);
    on_blank_frame(200);
    on_blank_frame(1);
    blank_end();

    blank_begin("BLANK 511");
    blank_511_frame();
    blank_end();

    blank_begin("peak below the ambient");
    negative_peak_frame();
    blank_end();

    // review rows B1 to B4, with the zones that the rows define
    if (TAPS != 7) begin
      fail($sformatf("the review cases are defined for 7 taps, the package has %0d", TAPS));
    end else begin
      review_setup(REVIEW_WINDOW, REVIEW_GUARD);

      foreach (review_blanks[i]) begin
        if (i == 0 || review_part[i] != review_part[i - 1]) blank_begin(review_parts[review_part[i]]);
        review_frame(review_blanks[i]);
        if (i == review_blanks.size() - 1 || review_part[i] != review_part[i + 1]) blank_end();
      end

      blank_begin("review B3: saturated bin 0 at BLANK 4");
      review_setup(65535, 32);
      review_saturated_frame(4);
      blank_end();
    end
    set_timing(BLANK_WINDOW, 4, 8);

    // writes in acquisition, in readout and in the last fits
    blank_begin("write during a frame");
    set_taps(0);
    write_reg(ADDR_THRESHOLD, 64);
    write_reg(ADDR_BLANK, 0);
    near_far_script(s);
    scripts.push_back(s);
    write_reg(ADDR_CTRL, 32'h2);
    wait (phase == 1);
    write_reg(ADDR_BLANK, NEAR_BLANK);
    wait_done(frames_done + 1);
    expect_near_far(1);
    $display("[%0d] blank: BLANK written in acquisition counts for the same frame", now);

    near_far_script(s);
    scripts.push_back(s);
    write_reg(ADDR_CTRL, 32'h2);
    wait_read(frames_read + 1);
    cycles(40);
    write_reg(ADDR_BLANK, 0);
    wait_done(frames_done + 1);
    expect_near_far(1);
    $display("[%0d] blank: BLANK written in readout waits for the next frame", now);

    near_far_script(s);
    scripts.push_back(s);
    write_reg(ADDR_CTRL, 32'h2);
    while (oldest_received() < 13) @(posedge clk_core);
    write_reg(ADDR_BLANK, NEAR_BLANK);
    wait_done(frames_done + 1);
    expect_near_far(0);
    near_far_frame(1);
    $display("[%0d] blank: BLANK written in the last fits waits for the next frame", now);

    // across the readout start every zone takes the old value or every zone the new
    foreach (racing_leads[point]) begin
      int lead = racing_leads[point];
      int next = (regs.cfg.blank == 0) ? NEAR_BLANK : 0;
      longint readout_at;
      hst_frame f;
      hst_script s;
      string taken;
      wait_idle();
      near_far_script(s);
      scripts.push_back(s);
      write_reg(ADDR_CTRL, 32'h2);
      while (acquiring == null) @(posedge clk_core);
      readout_at = acquiring.start[0] + 3 * (BLANK_WINDOW + 8) + BLANK_WINDOW + 4 + 10;
      racing_frame = acquiring.number;
      racing_before = regs.cfg.copy();
      racing_after = regs.cfg.copy();
      racing_after.blank = next;
      while (now < readout_at - lead) @(posedge clk_core);
      write_reg(ADDR_BLANK, next);
      wait_done(frames_done + 1);
      f = finished[finished.size() - 1];
      taken = (f.choice == 1) ? "new" : (f.choice == 0) ? "old" : "either";
      $display("[%0d] blank: BLANK %0d written %0d cycles ahead of the readout start of frame %0d, which took the %s value",
               now, next, lead, f.number, taken);
      racing_frame = -1;
    end
    near_far_frame(regs.cfg.blank != 0);
    blank_end();

    blank_begin("reset in a frame");
    blank_reset(0);
    blank_reset(1);
    blank_end();

    // random BLANK at every stage of short frames with random settings and targets at the edges
    blank_begin("random");
    set_timing(5, 8, 24);
    random_readout_config(1);
    traffic_rate = 100;
    traffic_retarget = 1;
    traffic_edges = 1;
    traffic_on = 1;
    first_started = frames_started;
    first_done = frames_done;
    write_reg(ADDR_CTRL, 32'h1);
    for (int n = 0; n < 6; n++) begin
      wait_started(first_started + n + 1);
      blank_random_write();
      if (n == 5) write_reg(ADDR_CTRL, 32'h0);
      wait_read(first_started + n + 1);
      cycles(40);
      blank_random_write();
      while (frames_done <= first_done + n && oldest_received(first_started + n) < 13) @(posedge clk_core);
      if (n < 5) blank_random_write();
    end
    wait_done(first_done + 6);
    quiet();
    cycles(1500);
    if (frames_started != first_started + 6)
      fail($sformatf("%0d frames ran, expected %0d", frames_started - first_started, 6));
    check_late_count();
    check_status_idle();
    traffic_edges = 0;
    blank_end();

    // negative taps, the peak of zone 0 above the ambient at BLANK 0 and below it at BLANK 256
    blank_begin("negative taps at BLANK 0 and 256");
    negative_taps_setup();
    negative_taps_frame(0);
    negative_taps_frame(256);
    if (TAPS != 7) $display("[%0d] blank: the hand-worked words hold for 7 taps, checked against the model only", now);
    blank_end();

    // the model's case, which also checks the bench model against the file
    blank_begin("vector case");
    begin
      string root;
      if (!$value$plusargs("vector_root=%s", root)) root = "tests/cases";
      run_case(root, "vec_blanking");
    end
    blank_end();

    // every frame with BLANK set was held to 1,200 cycles as it was reported
    blank_begin("report time with BLANK set");
    if (blank_report_worst < 0) fail("no frame with BLANK set was reported with res_ready held");
    else $display("[%0d] blank: worst report time with BLANK set %0d cycles after the last window cycle, limit 1200",
                  now, blank_report_worst);
    blank_end();
  endtask

  // ------------------------------------------------------------------
  // Capture mode reset: test_mode bypasses both reset synchronizers, and
  // the resets change only while both clocks stand still
  // ------------------------------------------------------------------

  task automatic stop_clocks();
    clocks_on = 0;
    #(2.0 * PCLK_PERIOD);
  endtask

  task automatic start_clocks();
    #(2.0 * PCLK_PERIOD);
    clocks_on = 1;
  endtask

  task automatic capture_idle_check(string when);
    wait_ready();
    check_status_idle();
    cycles(3000);
    if (frames_done != 0 || read_out.size() != 0)
      fail($sformatf("results after %s without a frame", when));
    check_status_idle();
  endtask

  // Power up with the clocks stopped
  task automatic capture_power_up();
    test_mode = 1'b1;
    apb_idle();
    apb_paddr <= '0;
    apb_pwdata <= '0;
    apb_pprot <= '0;
    core_rst_n = 1'b0;
    presetn = 1'b0;

    // A random start may have held the pins low already, so pulse them to
    // give the asynchronous resets an edge.
    #1.0;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    #1.0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(4.0 * PCLK_PERIOD);
    core_rst_n = 1'b1;
    presetn = 1'b1;

    // Test mode takes the pins straight to the flops, so the pulse has reset them
    core_reset_acted = 1;

    // No synchronizer holds the first edge back, so no hit may wait at the pins
    tdc_valid = 4'b0;
    start_clocks();
    wait_ready();
  endtask

  // Core reset from the pin with both clocks stopped, then the clear
  task automatic capture_core_reset(string when);
    stop_clocks();
    $display("[%0d] capture_reset: core reset %s", now, when);
    traffic_on = 0;
    core_rst_n = 1'b0;
    #(2.0 * PCLK_PERIOD);
    core_rst_n = 1'b1;
    tdc_valid = 4'b0;
    start_clocks();
    capture_idle_check({"the core reset ", when});
  endtask

  task automatic test_capture_reset();
    watchdog_limit = 40000;
    $display("[%0d] capture_reset: powered up with the clocks stopped", now);
    capture_idle_check("power-up");

    // A hit on every lane in every window cycle, so that each slice holds
    // one in its input register when the clocks stop. No clock edge passes
    // during the reset, so only the reset itself can drop these hits.
    set_timing(24, 4, 6);
    traffic_rate = 100;
    traffic_retarget = 1;
    traffic_on = 1;
    write_reg(ADDR_CTRL, 32'h2);
    wait (phase == 1);
    cycles(12);
    capture_core_reset("with hits in flight");

    // one frame, reset in the cycle its readout starts
    set_timing(24, 4, 6);
    traffic_rate = 70;
    traffic_on = 1;
    write_reg(ADDR_CTRL, 32'h2);
    wait (frames_read == 1);
    wait (now == last_drain_end + 2);
    capture_core_reset("at the readout start of frame 0");

    // the next frame is frame 0 again
    set_timing(24, 4, 6);
    random_readout_config(0);
    traffic_on = 1;
    one_frame();
    traffic_on = 0;
    quiet();
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // STATUS.BUSY across frames that start back to back
  // ------------------------------------------------------------------

  localparam int BOUNDARY_BEFORE = 10;
  localparam int BOUNDARY_AFTER = 5;
  localparam int STATUS_SPACING = 12;

  typedef struct {
    longint start_cycle;
    longint end_cycle;
    logic [31:0] data;
  } status_read_t;

  int read_length;
  int frame_period;
  int boundary_offsets [int];

  // Switch pclk over only while both sources are low
  task automatic lock_pclk();
    wait (!request_pending);
    @(negedge pclk_free);
    pclk_locked = 1;
    $display("[%0d] back_to_back: pclk follows clk_core", now);
  endtask

  task automatic unlock_pclk();
    wait (!request_pending);
    forever begin
      @(negedge pclk_follow);
      if (!pclk_free) break;
    end
    pclk_locked = 0;
    $display("[%0d] back_to_back: pclk runs free again", now);
  endtask

  // Read STATUS every STATUS_SPACING cycles from cycle first until a read
  // starts after cycle last. A read issued straight after another waits for
  // the old handshake to settle, so the spacing leaves room for that.
  task automatic status_stream(longint first, longint last, bit busy, ref status_read_t reads [$]);
    apb_result_t r;
    logic [31:0] expected;
    longint at = first;
    do begin
      while (now < at) @(posedge clk_core);
      at += STATUS_SPACING;
      apb_access(0, ADDR_STATUS, 0, 0, r);
      expected = {14'b0, regs.sat_sticky, regs.late_sticky, 2'b0, 6'(frames_read), 6'b0, busy, 1'b1};
      if (!r.done || r.error || r.rdata !== expected)
        fail($sformatf("STATUS read from cycle %0d to %0d returned 0x%08h, pslverr %0d, expected 0x%08h",
                       r.start_cycle, r.end_cycle, r.rdata, r.error, expected));
      reads.push_back('{r.start_cycle, r.end_cycle, r.rdata});
    end while (r.start_cycle <= last);
  endtask

  // Time the STATUS reads while idle: each must start on its cycle and take as long as the first
  task automatic time_status_reads();
    status_read_t reads [$];
    status_stream(now + 4, now + 8 * STATUS_SPACING, 0, reads);
    read_length = int'(reads[0].end_cycle - reads[0].start_cycle);
    for (int i = 1; i < reads.size(); i++)
      if (reads[i].start_cycle - reads[i - 1].start_cycle != STATUS_SPACING
          || reads[i].end_cycle - reads[i].start_cycle != read_length)
        fail($sformatf("STATUS read %0d on the locked pclk ran from cycle %0d to %0d, not %0d after the one before",
                       i, reads[i].start_cycle, reads[i].end_cycle, STATUS_SPACING));
    $display("[%0d] back_to_back: a STATUS read every %0d core cycles takes %0d of them", now, STATUS_SPACING,
             read_length);
  endtask

  // Frames back to back under RUN, or under ONCE written in each readout. Each
  // boundary gets a stream of STATUS reads that starts one cycle later than at
  // the boundary before, so that over STATUS_SPACING boundaries every core
  // cycle around the next S_0 is read.
  task automatic back_to_back_case(bit once);
    string label = once ? "pending ONCE" : "RUN";
    int first = frames_started;
    int frames = once ? STATUS_SPACING + 1 : STATUS_SPACING + 2;
    int shift = 0;
    int missing = 0;
    longint previous = -1;
    string counts = "";
    boundary_offsets.delete();
    $display("[%0d] back_to_back: %s, %0d frames", now, label, frames);
    write_reg(ADDR_CTRL, once ? 32'h2 : 32'h1);

    for (int n = 0; n < frames; n++) begin
      longint opened, next_start, actual;
      status_read_t reads [$];
      string line = "";
      wait_started(first + n + 1);
      if (acquiring == null) begin
        fail($sformatf("back_to_back: frame %0d not in acquisition", first + n));
        return;
      end
      if (acquiring.number != first + n) begin
        fail($sformatf("back_to_back: frame %0d in acquisition, expected %0d", acquiring.number, first + n));
        return;
      end
      opened = acquiring.start[0];

      // measure the period on the first pair of RUN frames
      if (!once && n == 1) begin
        frame_period = int'(opened - previous);
        $display("[%0d] back_to_back: frames open every %0d cycles", now, frame_period);
      end
      previous = opened;

      // stop after the last frame
      if (n == frames - 1) begin
        if (!once) write_reg(ADDR_CTRL, 32'h0);
        break;
      end
      if (once) begin
        wait_read(first + n + 1);
        write_reg(ADDR_CTRL, 32'h2);
      end
      if (!once && n == 0) continue;

      // read across the next frame start
      next_start = opened + frame_period;
      status_stream(next_start - BOUNDARY_BEFORE - read_length - STATUS_SPACING + shift, next_start + BOUNDARY_AFTER,
                    1, reads);
      wait_started(first + n + 2);
      if (acquiring == null) begin
        fail($sformatf("back_to_back: frame %0d did not open", first + n + 1));
        return;
      end
      actual = acquiring.start[0];
      if (actual != next_start)
        $display("[%0d] back_to_back: frame %0d opened at cycle %0d, %0d from the period", now, first + n + 1,
                 actual, actual - next_start);
      foreach (reads[i]) begin
        int offset = int'(reads[i].start_cycle - actual);
        if (reads[i].end_cycle - reads[i].start_cycle != read_length)
          fail($sformatf("STATUS read from cycle %0d took %0d cycles on the locked pclk, expected %0d",
                         reads[i].start_cycle, reads[i].end_cycle - reads[i].start_cycle, read_length));
        if (boundary_offsets.exists(offset)) boundary_offsets[offset]++;
        else boundary_offsets[offset] = 1;
        line = {line, $sformatf(" %0d:%0d", offset, reads[i].data[1])};
      end
      $display("[%0d] back_to_back: %s into frame %0d, reads started at S_0 offset:BUSY%s", now, label,
               first + n + 1, line);
      shift++;
    end
    wait_done(first + frames);

    // every start from BOUNDARY_BEFORE + read_length ahead of S_0 to BOUNDARY_AFTER after it
    for (int d = -BOUNDARY_BEFORE - read_length; d <= BOUNDARY_AFTER; d++) begin
      if (!boundary_offsets.exists(d)) missing++;
      counts = {counts, $sformatf(" %0d:%0d", d, boundary_offsets.exists(d) ? boundary_offsets[d] : 0)};
    end
    $display("[%0d] back_to_back: %s, reads per start offset%s", now, label, counts);
    if (missing > 0)
      fail($sformatf("back_to_back: %s left %0d start offsets without a STATUS read", label, missing));
  endtask

  task automatic test_back_to_back();
    watchdog_limit = now + 100000;
    set_timing(8, 0, 0);
    ready_mode = READY_HIGH;
    quiet();
    lock_pclk();
    time_status_reads();
    frame_period = 0;
    back_to_back_case(0);
    if (frame_period <= 0) begin
      fail("back_to_back: no frame period measured");
      return;
    end
    wait_idle();
    back_to_back_case(1);
    wait_idle();
    check_late_count();
    check_status_idle();
    unlock_pclk();
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  bit started = 0;
  string next_test;
  bit handed_over = 0;

  // A run may name a second test with +then=, which starts once the first has finished
  task automatic finish_run();
    if (read_out.size() != 0 || acquiring != null) fail("frames left without their results");
    $display("test %s: %0d frames reported, %0d errors", test_name, frames_done, errors);
    if (next_test != "") begin
      test_name = next_test;
      next_test = "";
      handed_over = 1;
      return;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("then=%s", next_test)) next_test = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    now = 0;
    watchdog_limit = 100000;
    core_released_at = -1;
    regs = new();
    readout_write_busy = 0;
    frame_write_busy = 0;
    readout_write_end = -100000;
    frame_write_end = -100000;
    frames_done = 0;
    report_worst = 0;
    word_errors = 0;
    traffic_on = 0;
    traffic_rate = 0;
    traffic_retarget = 0;
    traffic_edges = 0;
    idle_rate = 0;
    idle_lanes = 4'b0;
    hit_after_reset = 0;
    once_unsure = 0;
    write_started_at = 0;
    apb_checked = 0;
    prdata_known = 0;
    presetn_dropped = 0;
    ready_mode = READY_HIGH;
    ready_rate = 100;
    drop_total = 0;
    foreach (ambient_next[k]) ambient_next[k] = 32 * k;
    foreach (target_quarter[z]) begin
      target_quarter[z] = 100;
      target_share[z] = 0;
    end
    copy_set = 2'b11;
    copy_seen = 2'b11;
    tdc_valid = 4'b0;
    tdc_zone = 8'b0;
    tdc_bin = 28'b0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 11'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'b0;
    apb_pwdata = 32'b0;
    apb_pstrb = 4'b0;
    apb_pprot = 3'b0;
    model_reset();
    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);

    if (!(test_name inside {"workload", "vectors", "r1_sweep", "forward", "guard", "config", "stall", "core_reset",
                            "apb_reset", "registers", "capture_reset", "blank", "back_to_back"})) begin
      fail($sformatf("unknown test %s", test_name));
      next_test = "";
      finish_run();
    end
    if (!(next_test inside {"", "back_to_back"}) || next_test == test_name) begin
      fail($sformatf("unknown follow-up test %s", next_test));
      next_test = "";
      finish_run();
    end
    if (test_name == "capture_reset") capture_power_up();
    else if (!(test_name inside {"registers", "vectors"})) power_up();
    started = 1;
  end

  // Each test runs in its own process, which keeps each generated coroutine small
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "vectors") begin
      test_vectors();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "r1_sweep") begin
      test_r1_sweep();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "forward") begin
      test_forward();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "guard") begin
      test_guard();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stall") begin
      test_stall();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "capture_reset") begin
      test_capture_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "blank") begin
      test_blank();
      finish_run();
    end
  end

  // Standalone, or after another test from a fresh power-up in functional mode
  initial begin
    wait (started);
    if (next_test == "back_to_back") wait (handed_over);
    if (test_name == "back_to_back") begin
      if (handed_over) begin
        $display("[%0d] test back_to_back follows", now);
        watchdog_limit = now + 100000;
        restart();
      end
      test_back_to_back();
      finish_run();
    end
  end

endmodule
