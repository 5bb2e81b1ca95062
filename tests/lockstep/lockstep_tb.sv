// Lockstep bench of two releases

`timescale 1ns / 1ps

module lockstep_tb;

  localparam real CORE_PERIOD = 7.272;
  localparam real PCLK_PERIOD = 20.0;
  localparam int APB_TIMEOUT = 400;
  localparam int MISMATCH_LIMIT = 400;
  localparam int MISMATCH_TAIL = 3000;
  localparam int DRAIN_LIMIT = 60000;
  localparam int FIT_TAIL = 76;
  localparam int LAST_WRITE = 75;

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

  // Clocks and resets
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  real pclk_phase;

  // Inputs shared by both releases
  logic [3:0]  tdc_valid = '0;
  logic [7:0]  tdc_zone = '0;
  logic [27:0] tdc_bin = '0;
  logic        res_ready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;

  // Outputs of release 1.4 (old) and of the tree under test (new)
  logic        old_tdc_gate, new_tdc_gate;
  logic [1:0]  old_lt_phase, new_lt_phase;
  logic        old_lt_strobe, new_lt_strobe;
  logic        old_res_valid, new_res_valid;
  logic [47:0] old_res_data, new_res_data;
  logic [31:0] old_apb_prdata, new_apb_prdata;
  logic        old_apb_pready, new_apb_pready;
  logic        old_apb_pslverr, new_apb_pslverr;
  logic [10:0] old_scan_out, new_scan_out;

  r14_hst_top u_reference (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .tdc_valid  (tdc_valid),
    .tdc_zone   (tdc_zone),
    .tdc_bin    (tdc_bin),
    .tdc_gate   (old_tdc_gate),
    .lt_phase   (old_lt_phase),
    .lt_strobe  (old_lt_strobe),
    .res_valid  (old_res_valid),
    .res_ready  (res_ready),
    .res_data   (old_res_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_pprot  (apb_pprot),
    .apb_prdata (old_apb_prdata),
    .apb_pready (old_apb_pready),
    .apb_pslverr(old_apb_pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (11'd0),
    .scan_out   (old_scan_out)
  );

  hst_top u_candidate (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .tdc_valid  (tdc_valid),
    .tdc_zone   (tdc_zone),
    .tdc_bin    (tdc_bin),
    .tdc_gate   (new_tdc_gate),
    .lt_phase   (new_lt_phase),
    .lt_strobe  (new_lt_strobe),
    .res_valid  (new_res_valid),
    .res_ready  (res_ready),
    .res_data   (new_res_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_pprot  (apb_pprot),
    .apb_prdata (new_apb_prdata),
    .apb_pready (new_apb_pready),
    .apb_pslverr(new_apb_pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (11'd0),
    .scan_out   (new_scan_out)
  );

  // Run settings
  int seed;
  longint run_cycles;
  string ready_mode;
  bit short_frames;
  bit tiny_frames;
  bit with_resets;
  bit saturate;
  bit status_polls;
  int ready_duty;
  int gate_rate;
  int hit_spread;
  int fixed_period;
  int apb_gap;

  // Run state
  longint now = 0;
  longint pclk_now = 0;
  bit compare_on = 0;
  bit stimulus_on = 0;
  bit churn_on = 0;
  bit run_wanted = 0;
  bit poll_due = 0;
  bit churn_busy = 0;
  int mismatches = 0;
  longint first_mismatch = -1;
  longint core_cycles_compared = 0;
  longint pclk_cycles_compared = 0;
  string events [$];

  // Statistics
  int frames_old = 0;
  int frames_new = 0;
  int readouts = 0;
  longint hits_taken = 0;
  longint hits_lost = 0;
  int apb_reads = 0;
  int apb_writes = 0;
  int apb_errors = 0;
  int run_clears = 0;
  int run_clears_near = 0;
  int nearest_clear = 1 << 30;
  int words_compared = 0;
  int words_clean = 0;
  int lag_max = 0;
  int lag_min = 1 << 30;
  longint lag_sum = 0;
  longint saturated_words = 0;
  longint valid_words = 0;
  longint edge_words = 0;
  longint dropped_words = 0;
  longint clear_executed = -1;
  longint status_executed = -1;
  int sat_probes = 0;
  int writes_in_acquisition = 0;
  int writes_in_readout = 0;
  int writes_in_fits = 0;
  int sat_probes_after = 0;
  int status_reads = 0;
  int status_reads_at_start = 0;
  int status_writes_at_start = 0;
  int busy_answers = 0;
  int polls = 0;
  int polls_at_start = 0;
  longint old_frame_start = -1;
  longint status_read_executed = -1;

  // Accepted words of release 1.4 not yet matched
  logic [47:0] old_words [$];
  longint old_word_cycles [$];
  int new_word_count = 0;
  int old_word_count = 0;
  longint old_last_word = -1;
  longint new_last_word = -1;
  logic [63:0] ready_history = '0;

  always @(posedge clk_core) ready_history <= {ready_history[62:0], res_ready};

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  // Draw from a local xorshift generator, so that a seed gives the same
  // stimulus with every simulator and build.
  longint unsigned random_state;

  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (range == 0) ? 0 : int'(random_state % longint'(range));
  endfunction

  function automatic bit chance(int percent);
    return draw(100) < percent;
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    if (!$value$plusargs("pclk_phase=%f", pclk_phase)) pclk_phase = 3.913;
    #(pclk_phase);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk_core) now <= now + 1;
  always @(posedge pclk) pclk_now <= pclk_now + 1;

  // ------------------------------------------------------------------
  // Stimulus log for the first mismatch
  // ------------------------------------------------------------------

  function automatic void note(string text);
    events.push_back($sformatf("cycle %0d: %s", now, text));
    if (events.size() > 16) void'(events.pop_front());
  endfunction

  function automatic string state_text();
    string old_text, new_text, ready_text;
    old_text = $sformatf("1.4 sequencer state %0d, buffer empty %0d, %0d words sent, the last in cycle %0d",
                         u_reference.u_sequencer.state, u_reference.u_result_buffer.empty, old_word_count,
                         old_last_word);
    new_text = $sformatf("new sequencer state %0d, buffer empty %0d, %0d words sent, the last in cycle %0d",
                         u_candidate.u_sequencer.state, u_candidate.u_result_buffer.empty, new_word_count,
                         new_last_word);
    ready_text = $sformatf("res_ready (%s) in the last 64 cycles, newest right: %b", ready_mode, ready_history);
    return {old_text, "; ", new_text, "; ", ready_text};
  endfunction

  task automatic finish_run();
    $display("LOCKSTEP cycles %0d pclk %0d frames %0d readouts %0d words %0d words_clean %0d lag_max %0d lag_min %0d lag_mean %0.2f",
             core_cycles_compared, pclk_cycles_compared, frames_old, readouts, words_compared, words_clean,
             (words_clean > 0) ? lag_max : 0, (words_clean > 0) ? lag_min : 0,
             (words_clean > 0) ? real'(lag_sum) / words_clean : 0.0);
    $display("LOCKSTEP stimulus hits_taken %0d hits_dropped %0d apb_reads %0d apb_writes %0d apb_errors %0d run_clears %0d run_clears_near %0d nearest_clear %0d sat_probes %0d sat_probes_after %0d",
             hits_taken, hits_lost, apb_reads, apb_writes, apb_errors, run_clears, run_clears_near,
             nearest_clear, sat_probes, sat_probes_after);
    $display("LOCKSTEP writes writes_in_acquisition %0d writes_in_readout %0d writes_in_fits %0d",
             writes_in_acquisition, writes_in_readout, writes_in_fits);
    $display("LOCKSTEP words valid_words %0d edge_words %0d dropped_words %0d saturated_words %0d",
             valid_words, edge_words, dropped_words, saturated_words);
    $display("LOCKSTEP status status_reads %0d status_reads_at_start %0d status_writes_at_start %0d busy_answers %0d polls %0d polls_at_start %0d",
             status_reads, status_reads_at_start, status_writes_at_start, busy_answers, polls, polls_at_start);
    if (mismatches == 0) begin
      $display("LOCKSTEP PASS seed %0d", seed);
    end else begin
      $display("LOCKSTEP FAIL seed %0d: %0d mismatches, the first in cycle %0d", seed, mismatches, first_mismatch);
    end
    $finish;
  endtask

  // Print the first mismatch of each signal, and stop once the releases
  // have run apart for a while
  bit reported [string];

  task automatic mismatch(string name, string text);
    mismatches++;
    if (!reported.exists(name)) begin
      reported[name] = 1;
      $display("MISMATCH cycle %0d pclk %0d %s: %s", now, pclk_now, name, text);
    end
    if (mismatches == 1) begin
      first_mismatch = now;
      $display("MISMATCH state: %s", state_text());
      foreach (events[i]) $display("MISMATCH stimulus %s", events[i]);
    end
    if (mismatches >= MISMATCH_LIMIT || (first_mismatch >= 0 && now > first_mismatch + MISMATCH_TAIL)) begin
      $display("run stopped %0d cycles after the first mismatch", now - first_mismatch);
      finish_run();
    end
  endtask

  task automatic compare(string name, logic [63:0] old_value, logic [63:0] new_value);
    if (old_value !== new_value) mismatch(name, $sformatf("1.4 0x%0h, new 0x%0h", old_value, new_value));
  endtask

  // ------------------------------------------------------------------
  // STATUS.BUSY in a frame-start cycle
  // ------------------------------------------------------------------

  // From release 2.0 BUSY reads 1 in the cycle of a frame start, where
  // release 1.4 read 0. A STATUS read executed in release 1.4's frame-start
  // cycle is therefore expected back with bit 1 set. The flag follows the
  // answer through release 1.4's read register and apb_prdata, so that it
  // holds for exactly as long as apb_prdata holds that answer. A write of
  // STATUS in that cycle gets no such allowance, and its answer must still
  // match release 1.4's.
  bit read_busy_set = 0;
  bit answer_busy_set = 0;

  always @(posedge clk_core) begin
    if (u_reference.u_regfile.execute)
      read_busy_set <= !u_reference.u_regfile.bus_write && u_reference.u_regfile.bus_address == 10'h002
                       && u_reference.u_sequencer.frame_start;
  end

  always @(posedge pclk or negedge u_reference.apb_reset_n) begin
    if (!u_reference.apb_reset_n) answer_busy_set <= 0;
    else if (u_reference.u_apb_slave.refuse || u_reference.u_apb_slave.complete)
      answer_busy_set <= read_busy_set && u_reference.u_apb_slave.complete;
  end

  function automatic logic [31:0] expected_prdata();
    return old_apb_prdata | {30'b0, answer_busy_set, 1'b0};
  endfunction

  task automatic compare_prdata(string name);
    if (new_apb_prdata !== expected_prdata())
      mismatch(name, answer_busy_set ?
               $sformatf("1.4 0x%0h, expected 0x%0h with BUSY set, new 0x%0h", old_apb_prdata, expected_prdata(),
                         new_apb_prdata) :
               $sformatf("1.4 0x%0h, new 0x%0h", old_apb_prdata, new_apb_prdata));
  endtask

  // ------------------------------------------------------------------
  // Cycle comparison
  // ------------------------------------------------------------------

  // Compare what each cycle ends with, before the edge updates it.
  always @(posedge clk_core) begin
    if (compare_on) begin
      core_cycles_compared++;
      compare("tdc_gate", 64'(old_tdc_gate), 64'(new_tdc_gate));
      compare("lt_phase", 64'(old_lt_phase), 64'(new_lt_phase));
      compare("lt_strobe", 64'(old_lt_strobe), 64'(new_lt_strobe));
      compare("hit_take (internal)", 64'(u_reference.u_sequencer.hit_take),
              64'(u_candidate.u_sequencer.hit_take));
      compare("hit_q (internal)", 64'(u_reference.u_sequencer.hit_q), 64'(u_candidate.u_sequencer.hit_q));
      compare("hits taken by lane (internal)", 64'(u_reference.u_tdc_capture.taken),
              64'(u_candidate.u_tdc_capture.taken));
      compare("hits dropped by lane (internal)", 64'(u_reference.u_tdc_capture.lost),
              64'(u_candidate.u_tdc_capture.lost));
      compare("frame_start (internal)", 64'(u_reference.u_sequencer.frame_start),
              64'(u_candidate.u_sequencer.frame_start));
      compare("readout_start (internal)", 64'(u_reference.u_sequencer.readout_start),
              64'(u_candidate.u_sequencer.readout_start));
      compare_prdata("apb_prdata");
      compare("apb_pready", 64'(old_apb_pready), 64'(new_apb_pready));
      compare("apb_pslverr", 64'(old_apb_pslverr), 64'(new_apb_pslverr));

      if (u_reference.u_sequencer.frame_start) begin
        frames_old++;
        old_frame_start = now;
      end
      if (u_candidate.u_sequencer.frame_start) frames_new++;
      if (u_reference.u_sequencer.readout_start) readouts++;
      hits_taken += $countones(u_reference.u_tdc_capture.taken);
      hits_lost += $countones(u_reference.u_tdc_capture.lost);
    end
  end

  // The APB outputs change on pclk, so each pclk cycle is compared too
  always @(posedge pclk) begin
    if (compare_on) begin
      pclk_cycles_compared++;
      compare_prdata("apb_prdata at pclk");
      compare("apb_pready at pclk", 64'(old_apb_pready), 64'(new_apb_pready));
      compare("apb_pslverr at pclk", 64'(old_apb_pslverr), 64'(new_apb_pslverr));
      if (old_apb_pready || new_apb_pready) begin
        compare_prdata(apb_pwrite ? "apb_prdata as a write ends" : "apb_prdata as a read ends");
        if (old_apb_pready && answer_busy_set) busy_answers++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Result words
  // ------------------------------------------------------------------

  always @(posedge clk_core) begin
    logic [47:0] expected;
    longint sent;
    int lag;
    if (compare_on) begin
      if (old_res_valid && res_ready) begin
        old_words.push_back(old_res_data);
        old_word_cycles.push_back(now);
        old_word_count++;
        old_last_word = now;
        if (old_res_data[43]) valid_words++;
        if (old_res_data[42]) saturated_words++;
        if (old_res_data[41]) dropped_words++;
        if (old_res_data[40]) edge_words++;
      end
      if (new_res_valid && res_ready) begin
        new_word_count++;
        new_last_word = now;
        if (old_words.size() == 0) begin
          mismatch("result word", $sformatf("word %0d (0x%012h) accepted before release 1.4 sent it",
                                            new_word_count - 1, new_res_data));
        end else begin
          expected = old_words.pop_front();
          sent = old_word_cycles.pop_front();
          lag = int'(now - sent);
          if (expected !== new_res_data)
            mismatch("result word", $sformatf("word %0d: 1.4 0x%012h in cycle %0d, new 0x%012h",
                                              new_word_count - 1, expected, sent, new_res_data));
          words_compared++;
          if (first_mismatch < 0) begin
            words_clean++;
            lag_sum += lag;
            if (lag > lag_max) lag_max = lag;
            if (lag < lag_min) lag_min = lag;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Hits
  // ------------------------------------------------------------------

  // Hits wait in a ring of 128 cycles a lane, each slot a valid bit, a zone
  // and a coarse bin
  logic [9:0] due [4][128];
  int target [4][4];
  bit saturating = 0;

  function automatic void schedule(int lane, longint cycle, logic [1:0] zone, logic [6:0] bin);
    due[lane][int'(cycle % 128)] = {1'b1, zone, bin};
  endfunction

  function automatic logic [6:0] pick_bin(int lane, int zone);
    int bin;
    if (chance(65)) begin
      bin = target[lane][zone] + int'(draw(5)) - 2;
      if (bin < 0) bin = 0;
      if (bin > 127) bin = 127;
      return 7'(bin);
    end
    return 7'(draw(128));
  endfunction

  function automatic void retarget();
    for (int k = 0; k < 4; k++)
      for (int z = 0; z < 4; z++)
        target[k][z] = int'(draw(128));
  endfunction

  always @(posedge clk_core) begin
    logic [3:0] valid;
    logic [7:0] zone;
    logic [27:0] bin;
    logic [3:0] lanes;
    int zone_pick;
    int slot;

    valid = '0;
    zone = '0;
    bin = '0;
    if (stimulus_on) begin
      // follow the gate, each lane with its own latency
      if (saturating && old_tdc_gate) schedule(3, now + 1, old_lt_phase, 7'd10);
      if (old_tdc_gate) begin
        for (int k = 0; k < (saturating ? 3 : 4); k++) begin
          if (chance(gate_rate)) begin
            zone_pick = int'(draw(4));
            schedule(k, now + 1 + draw(hit_spread + 1), 2'(zone_pick), pick_bin(k, zone_pick));
          end
        end
      end

      // fixed cycles, whatever the gate
      if (!saturating && fixed_period > 0 && now % fixed_period == 0) begin
        lanes = chance(30) ? 4'hf : 4'(1 << draw(4));
        for (int k = 0; k < 4; k++) begin
          if (lanes[k]) begin
            zone_pick = int'(draw(4));
            schedule(k, now + 1, 2'(zone_pick), pick_bin(k, zone_pick));
          end
        end
      end
    end

    // present the hits due in the next cycle
    slot = int'((now + 1) % 128);
    for (int k = 0; k < 4; k++) begin
      if (due[k][slot][9]) begin
        valid[k] = 1'b1;
        zone[2 * k +: 2] = due[k][slot][8:7];
        bin[7 * k +: 7] = due[k][slot][6:0];
      end
      due[k][slot] = '0;
    end
    tdc_valid <= valid;
    tdc_zone <= zone;
    tdc_bin <= bin;
  end

  // ------------------------------------------------------------------
  // Result stream
  // ------------------------------------------------------------------

  int ready_hold = 0;
  bit ready_low_phase = 0;
  bit draining = 0;

  always @(posedge clk_core) begin
    if (draining || ready_mode == "high") begin
      res_ready <= 1'b1;
    end else if (ready_mode == "random") begin
      res_ready <= chance(ready_duty);
    end else if (ready_mode == "frame") begin
      // take a frame's 16 words, then stall for longer than a frame
      if (old_res_valid && res_ready && old_res_data[47:44] == 4'd15) begin
        ready_hold = 1000 + int'(draw(3000));
        note($sformatf("res_ready low for %0d cycles after a frame's last word", ready_hold));
      end
      if (ready_hold > 0) ready_hold--;
      res_ready <= ready_hold == 0;
    end else begin
      // long stalls, some longer than a frame, between random stretches
      if (ready_hold == 0) begin
        ready_low_phase = !ready_low_phase;
        ready_hold = ready_low_phase ? 200 + int'(draw(3000)) : 50 + int'(draw(1500));
        note($sformatf("res_ready %s for %0d cycles", ready_low_phase ? string'("low") : string'("random"),
                       ready_hold));
      end
      ready_hold--;
      res_ready <= ready_low_phase ? 1'b0 : chance(ready_duty);
    end
  end

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  bit bus_taken = 0;

  task automatic bus_take();
    while (bus_taken) @(negedge pclk);
    bus_taken = 1;
  endtask

  task automatic bus_give();
    bus_taken = 0;
  endtask

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
  endtask

  // One access, the handshake led by release 1.4's answer
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                          output logic [31:0] read_value);
    int waits = 0;
    read_value = '0;

    // setup phase
    @(negedge pclk);
    while (!presetn) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : {draw(65536), 16'(draw(65536))};
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(draw(8));
    if (write) apb_writes++;
    else apb_reads++;
    note($sformatf("APB %s 0x%03h data 0x%08h strobes %b", write ? string'("write") : string'("read"), address,
                   data, strobe));
    @(posedge pclk);

    // access phase
    @(negedge pclk);
    if (!presetn) begin
      apb_idle();
      return;
    end
    apb_penable = 1'b1;
    forever begin
      if (!presetn) begin
        apb_idle();
        note("APB access cut by presetn");
        return;
      end
      if (old_apb_pready) break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        mismatch("APB timeout", $sformatf("access to 0x%03h got no pready from release 1.4", address));
        apb_idle();
        return;
      end
      @(negedge pclk);
    end
    if (old_apb_pslverr) apb_errors++;
    read_value = old_apb_prdata;
    @(posedge pclk);
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    logic [31:0] ignored;
    bus_take();
    transfer(1, address, data, strobe, ignored);
    bus_give();
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    bus_take();
    transfer(0, address, 0, 0, data);
    bus_give();
  endtask

  // ------------------------------------------------------------------
  // Register values
  // ------------------------------------------------------------------

  function automatic logic [3:0] some_strobes();
    return chance(75) ? 4'hf : 4'(draw(16));
  endfunction

  function automatic logic [31:0] window_value();
    if (tiny_frames) return 32'(draw(3));
    if (short_frames) return chance(10) ? 32'd0 : 32'(1 + draw(12));
    return chance(5) ? 32'(draw(65536)) % 32'd600 : 32'(16 + draw(300));
  endfunction

  function automatic logic [31:0] guard_value();
    if (tiny_frames) return 32'(draw(2));
    if (short_frames) return 32'(draw(5));
    return chance(10) ? 32'(draw(1 << 16)) : 32'(draw(41));
  endfunction

  function automatic logic [31:0] latency_value();
    if (tiny_frames) return 32'(draw(2));
    if (short_frames) return 32'(draw(5));
    return chance(10) ? 32'(draw(1 << 16)) : 32'(draw(64));
  endfunction

  function automatic logic [31:0] threshold_value();
    return chance(15) ? {draw(256), 24'(draw(1 << 24))} : 32'(draw(300));
  endfunction

  function automatic logic [31:0] blank_value();
    if (chance(45)) return 32'd0;
    return chance(80) ? 32'(1 + draw(40)) : {draw(65536), 16'(draw(65536))};
  endfunction

  function automatic logic [31:0] tap_word();
    logic [31:0] word;
    for (int b = 0; b < 4; b++) word[8 * b +: 8] = chance(70) ? 8'(1 + draw(6)) : 8'(draw(256));
    return word;
  endfunction

  function automatic logic [31:0] offset_value();
    return chance(50) ? 32'(draw(512)) - 32'd256 : {draw(65536), 16'(draw(65536))};
  endfunction

  function automatic logic [31:0] gain_value();
    return chance(40) ? 32'h0100 : {draw(65536), 16'(draw(65536))};
  endfunction

  task automatic configure();
    write_reg(ADDR_WINDOW, window_value());
    write_reg(ADDR_GUARD, guard_value());
    write_reg(ADDR_LATENCY, latency_value());
    write_reg(ADDR_THRESHOLD, threshold_value());
    write_reg(ADDR_BLANK, blank_value());
    for (int w = 0; w < 3; w++) write_reg(ADDR_TAPS + 12'(4 * w), tap_word());
    for (int z = 0; z < 16; z++) begin
      if (chance(50)) write_reg(ADDR_OFFSET + 12'(4 * z), offset_value(), some_strobes());
      if (chance(50)) write_reg(ADDR_GAIN + 12'(4 * z), gain_value(), some_strobes());
    end
  endtask

  // One access of the background traffic
  task automatic churn_access();
    logic [31:0] value;
    int pick = int'(draw(100));
    if (pick < 25) begin
      read_reg(chance(80) ? 12'(4 * draw(64)) : 12'(draw(4096)), value);
    end else if (pick < 35) begin
      read_reg(chance(50) ? ADDR_STATUS : ADDR_HITS + 12'(4 * draw(4)), value);
    end else if (pick < 47) begin
      case (draw(3))
        0: write_reg(ADDR_WINDOW, window_value(), some_strobes());
        1: write_reg(ADDR_GUARD, guard_value(), some_strobes());
        default: write_reg(ADDR_LATENCY, latency_value(), some_strobes());
      endcase
    end else if (pick < 72) begin
      case (draw(5))
        0: write_reg(ADDR_THRESHOLD, threshold_value(), some_strobes());
        1: write_reg(ADDR_BLANK, blank_value(), some_strobes());
        2: write_reg(ADDR_TAPS + 12'(4 * draw(4)), tap_word(), some_strobes());
        3: write_reg(ADDR_OFFSET + 12'(4 * draw(16)), offset_value(), some_strobes());
        default: write_reg(ADDR_GAIN + 12'(4 * draw(16)), gain_value(), some_strobes());
      endcase
    end else if (pick < 80) begin
      write_reg(ADDR_STATUS, {draw(65536), 16'(draw(65536))}, some_strobes());
    end else if (pick < 85) begin
      write_reg(ADDR_LATE_COUNT, 32'(draw(65536)), some_strobes());
    end else if (pick < 90) begin
      // a frame request, with RUN kept as wanted
      write_reg(ADDR_CTRL, {30'b0, 1'b1, run_wanted}, chance(90) ? 4'h1 : 4'(draw(16)));
    end else if (pick < 93) begin
      write_reg(ADDR_ID, {draw(65536), 16'(draw(65536))}, some_strobes());
    end else if (pick < 96) begin
      write_reg(12'h100 + 12'(4 * draw(960)), {draw(65536), 16'(draw(65536))}, some_strobes());
    end else begin
      read_reg(ADDR_CTRL, value);
    end
  endtask

  initial begin
    forever begin
      wait (churn_on);
      repeat (draw(apb_gap + 1)) @(posedge clk_core);
      wait (!poll_due);
      churn_busy = 1;
      if (churn_on) churn_access();
      churn_busy = 0;
    end
  end

  // ------------------------------------------------------------------
  // RUN cleared near a frame boundary
  // ------------------------------------------------------------------

  // Release 1.4 starts the next frame FIT_TAIL cycles after its last group
  // of fits begins. The access is timed to execute around that cycle, with
  // the bus taken first so that no other access delays it.
  int clear_lead;

  initial begin
    int delay;
    int distance;
    longint boundary;
    logic [31:0] ignored;
    if (!$value$plusargs("clear_lead=%d", clear_lead)) clear_lead = 7;
    forever begin
      @(posedge clk_core);
      if (churn_on && run_wanted && !status_polls && u_reference.u_fit.busy && u_reference.u_fit.step == 5'd0
          && u_reference.u_fit.order == 4'd12 && chance(60)) begin
        delay = FIT_TAIL - clear_lead + int'(draw(17)) - 8;
        boundary = now + FIT_TAIL;
        bus_take();
        while (now < boundary - FIT_TAIL + delay) @(posedge clk_core);
        clear_executed = -1;
        run_wanted = 0;
        transfer(1, ADDR_CTRL, 32'd0, 4'h1, ignored);
        bus_give();
        run_clears++;
        if (clear_executed >= 0) begin
          distance = int'(clear_executed - boundary);
          if (distance >= -2 && distance <= 2) run_clears_near++;
          if ((distance < 0 ? -distance : distance) < (nearest_clear < 0 ? -nearest_clear : nearest_clear))
            nearest_clear = distance;
          note($sformatf("RUN cleared %0d cycles from the frame boundary", distance));
          $display("cycle %0d: RUN cleared %0d cycles from the frame boundary", now, distance);
        end
        repeat (draw(400)) @(posedge clk_core);
        if (churn_on) begin
          run_wanted = 1;
          write_reg(ADDR_CTRL, 32'd1, 4'h1);
        end
      end
    end
  end

  // note the cycle in which the core executes a write of CTRL or STATUS
  always @(posedge clk_core) begin
    if (u_reference.u_regfile.execute)
      note($sformatf("release 1.4 executes the %s of 0x%03h", u_reference.u_regfile.bus_write ?
                     string'("write") : string'("read"), 12'({u_reference.u_regfile.bus_address, 2'b00})));
    if (u_reference.u_regfile.execute && u_reference.u_regfile.bus_write)
      $display("cycle %0d: release 1.4 executes the write of 0x%03h, data 0x%08h, strobes %b", now,
               12'({u_reference.u_regfile.bus_address, 2'b00}), u_reference.u_regfile.bus_wdata,
               u_reference.u_regfile.bus_strobe);
    if (u_reference.u_sequencer.readout_start) $display("cycle %0d: release 1.4 starts a readout", now);
    if (u_candidate.u_sequencer.readout_start) $display("cycle %0d: the new release starts a readout", now);
    if (u_reference.u_regfile.execute && u_reference.u_regfile.bus_write) begin
      if (u_reference.u_fit.busy) writes_in_fits++;
      else if (u_reference.u_sequencer.state != 3'd0) writes_in_acquisition++;
      else if (u_reference.u_sequencer.busy) writes_in_readout++;
    end
    if (u_reference.u_fit.sat_event) note("release 1.4 writes a result with the saturated flag");
    if (u_candidate.u_fit.sat_event) note("the new release writes a result with the saturated flag");
    if (u_reference.u_sequencer.readout_start) note("release 1.4 starts a readout");
    if (u_candidate.u_sequencer.readout_start) note("the new release starts a readout");
    if (u_reference.u_regfile.execute && u_reference.u_regfile.bus_write
        && u_reference.u_regfile.bus_address == 10'h001 && u_reference.u_regfile.bus_strobe[0])
      clear_executed = now;
    if (u_reference.u_regfile.execute && u_reference.u_regfile.bus_write
        && u_reference.u_regfile.bus_address == 10'h002 && u_reference.u_regfile.bus_strobe[2])
      status_executed = now;
    if (u_reference.u_regfile.execute && u_reference.u_regfile.bus_address == 10'h002) begin
      if (!u_reference.u_regfile.bus_write) begin
        status_reads++;
        status_read_executed = now;
        if (u_reference.u_sequencer.frame_start) begin
          status_reads_at_start++;
          note("release 1.4 executes a STATUS read in its frame-start cycle");
        end
      end else if (u_reference.u_sequencer.frame_start) begin
        status_writes_at_start++;
      end
    end
  end

  // ------------------------------------------------------------------
  // STATUS polled around a frame start
  // ------------------------------------------------------------------

  // Aim a STATUS read at release 1.4's next frame start, FIT_TAIL cycles
  // after its last group of fits begins, or a cycle or two either side. The
  // lead is corrected after each read that got the bus in time, from the
  // cycle it executed in. RUN is not cleared near the boundary in such a run.
  //
  // The background traffic starts no access from the poll's request to its
  // end. With a short gap it would otherwise keep the bus to itself, and an
  // access left waiting behind the poll could write CTRL with a stale RUN
  // after the stimulus has stopped.
  int poll_offsets [8] = '{0, 0, -1, 0, 1, 0, -2, 2};
  int poll_lead = 7;

  initial begin
    longint boundary;
    longint executed;
    bit on_time;
    int offset;
    int distance;
    logic [31:0] ignored;
    forever begin
      @(posedge clk_core);
      if (status_polls && churn_on && run_wanted && u_reference.u_fit.busy && u_reference.u_fit.step == 5'd0
          && u_reference.u_fit.order == 4'd12) begin
        boundary = now + FIT_TAIL;
        offset = poll_offsets[polls % 8];
        poll_due = 1;
        wait (!churn_busy);
        bus_take();
        on_time = now <= boundary + offset - poll_lead;
        while (now < boundary + offset - poll_lead) @(posedge clk_core);
        status_read_executed = -1;
        transfer(0, ADDR_STATUS, 32'd0, 4'h0, ignored);
        executed = status_read_executed;
        bus_give();
        poll_due = 0;
        polls++;

        // measure against the frame start once it is past
        while (now < boundary + 40) @(posedge clk_core);
        if (executed >= 0 && old_frame_start >= boundary - 40) begin
          distance = int'(executed - old_frame_start);
          if (distance == 0) polls_at_start++;
          note($sformatf("STATUS read %0d cycles from release 1.4's frame start", distance));
          $display("cycle %0d: STATUS read %0d cycles from release 1.4's frame start, aimed at %0d", executed, distance,
                   offset);
          if (on_time && distance - offset >= -20 && distance - offset <= 20) poll_lead += distance - offset;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic wait_ready();
    logic [31:0] status;
    for (int tries = 0; tries < 400; tries++) begin
      read_reg(ADDR_STATUS, status);
      if (status[0]) return;
    end
    mismatch("READY", "never set in release 1.4");
  endtask

  // Core reset in the second sub-frame of a frame
  task automatic core_reset();
    int length = 3 + int'(draw(60));
    wait (old_tdc_gate && old_lt_phase == 2'd1);
    repeat (draw(20)) @(posedge clk_core);
    #(0.3 + 0.01 * draw(600));
    note($sformatf("core_rst_n low for %0d cycles", length));
    $display("cycle %0d: core reset for %0d cycles", now, length);
    core_rst_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #(1.1 + 0.01 * draw(500));
    core_rst_n = 1'b1;
    note("core_rst_n released");
  endtask

  // APB reset in the access phase of an access
  task automatic apb_reset();
    int length = 1 + int'(draw(5));
    wait (apb_penable);
    #(0.5 + 0.01 * draw(1800));
    note($sformatf("presetn low for %0d pclk cycles", length));
    $display("cycle %0d: APB reset for %0d pclk cycles", now, length);
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #(2.3 + 0.01 * draw(1500));
    presetn = 1'b1;
    note("presetn released");
  endtask

  // ------------------------------------------------------------------
  // Saturated frames
  // ------------------------------------------------------------------

  // Lane 3 takes a hit in every window cycle, each sub-frame into its own
  // zone, so its four zones report the saturated flag. Release 1.4 sets
  // SAT when it writes lane 3's result, LAST_WRITE cycles after a group of
  // fits begins. A write-one-to-clear of SAT is timed to execute a few
  // cycles either side of that write, and STATUS is read after it.
  bit sat_probe = 0;
  int sat_offsets [8] = '{2, 3, 1, 4, 0, 5, 2, 3};
  int sat_lead = 7;

  initial begin
    longint fit_write;
    int distance;
    logic [31:0] ignored;
    forever begin
      @(posedge clk_core);
      if (sat_probe && u_reference.u_fit.busy && u_reference.u_fit.step == 5'd0
          && u_reference.u_fit.order[1:0] == 2'd0) begin
        fit_write = now + LAST_WRITE;
        bus_take();
        while (now < fit_write + sat_offsets[sat_probes % 8] - sat_lead) @(posedge clk_core);
        status_executed = -1;
        transfer(1, ADDR_STATUS, 32'h0002_0000, 4'h4, ignored);
        transfer(0, ADDR_STATUS, 32'd0, 4'h0, ignored);
        bus_give();
        if (status_executed >= 0) begin
          distance = int'(status_executed - fit_write);
          if (distance >= 1 && distance <= 4) sat_probes_after++;
          note($sformatf("SAT cleared %0d cycles after release 1.4 wrote lane 3's result", distance));
          sat_lead += distance - sat_offsets[sat_probes % 8];
        end
        sat_probes++;
      end
    end
  end

  task automatic saturated_frames(int count);
    churn_on = 0;
    wait (!bus_taken);
    run_wanted = 0;
    write_reg(ADDR_CTRL, 32'd0, 4'h1);
    while (u_reference.u_sequencer.busy) @(posedge clk_core);
    write_reg(ADDR_WINDOW, 32'd65535);
    write_reg(ADDR_GUARD, 32'd2);
    write_reg(ADDR_LATENCY, 32'd0);
    write_reg(ADDR_STATUS, 32'h0002_0000, 4'h4);
    saturating = 1;
    sat_probe = 1;
    for (int frame = 0; frame < count; frame++) begin
      write_reg(ADDR_CTRL, 32'd2, 4'h1);
      $display("cycle %0d: saturated frame %0d requested", now, frame);
      @(posedge clk_core);
      wait (u_reference.u_sequencer.readout_start);
      $display("cycle %0d: saturated frame %0d in readout", now, frame);
    end
    saturating = 0;
    write_reg(ADDR_WINDOW, window_value());
    while (u_reference.u_sequencer.busy) @(posedge clk_core);
    wait (!bus_taken);
    sat_probe = 0;
    run_wanted = 1;
    write_reg(ADDR_CTRL, 32'd1, 4'h1);
    churn_on = 1;
  endtask

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  // Read every word address, write each with random data and strobes, and
  // read them all again. CTRL is written with RUN and ONCE clear.
  task automatic map_sweep();
    logic [31:0] value;
    $display("cycle %0d: register map sweep", now);
    for (int word = 0; word < 1024; word++) read_reg(12'(4 * word), value);
    for (int word = 0; word < 1024; word++) begin
      if (word == 1) write_reg(ADDR_CTRL, 32'(draw(65536)) & ~32'd3, some_strobes());
      else write_reg(12'(4 * word), {draw(65536), 16'(draw(65536))}, some_strobes());
    end
    for (int word = 0; word < 1024; word++) read_reg(12'(4 * word), value);
    $display("cycle %0d: register map sweep done", now);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 40000;
    if (!$value$plusargs("ready=%s", ready_mode)) ready_mode = "high";
    short_frames = $test$plusargs("short") || $test$plusargs("tiny");
    tiny_frames = $test$plusargs("tiny");
    with_resets = $test$plusargs("resets");
    saturate = $test$plusargs("saturate");
    status_polls = $test$plusargs("status_polls");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(draw(1));

    ready_duty = 25 + int'(draw(60));
    if ($value$plusargs("duty=%d", ready_duty)) note($sformatf("res_ready duty %0d%%", ready_duty));
    gate_rate = 20 + int'(draw(70));
    hit_spread = int'(draw(48));
    fixed_period = 5 + int'(draw(60));
    apb_gap = short_frames ? int'(draw(40)) : int'(draw(200));
    retarget();
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 128; s++) due[k][s] = '0;
    $display("lockstep seed %0d: %0d cycles, res_ready %s (duty %0d%%), %s frames%s%s%s, pclk phase %0.3f ns",
             seed, run_cycles, ready_mode, ready_duty, short_frames ? string'("short") : string'("normal"),
             with_resets ? string'(", core and APB resets") : string'(""),
             saturate ? string'(", saturated frames") : string'(""),
             status_polls ? string'(", STATUS polled at frame starts") : string'(""), pclk_phase);
    $display("lockstep hits: gate rate %0d%%, latency up to %0d cycles, fixed hit every %0d cycles; APB gap up to %0d cycles",
             gate_rate, hit_spread, fixed_period, apb_gap);

    // power up with both resets driven from high to low
    #0.5;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge clk_core);
    compare_on = 1;
    repeat (8) @(posedge clk_core);
    #1.37 core_rst_n = 1'b1;
    #11.1 presetn = 1'b1;
    wait_ready();
    $display("cycle %0d: both releases ready", now);

    // configure and run
    configure();
    stimulus_on = 1;
    run_wanted = 1;
    write_reg(ADDR_CTRL, 32'd1, 4'h1);
    churn_on = 1;
    $display("cycle %0d: RUN set", now);

    if (saturate) begin
      repeat (3000) @(posedge clk_core);
      saturated_frames(2);
    end

    if (with_resets) begin
      fork
        begin
          while (now < run_cycles / 3) @(posedge clk_core);
          core_reset();
          repeat (20) @(posedge clk_core);
          wait_ready();
          configure();
          write_reg(ADDR_CTRL, {31'b0, run_wanted}, 4'h1);
          $display("cycle %0d: configured again after the core reset", now);
          while (now < 2 * run_cycles / 3) @(posedge clk_core);
          apb_reset();
        end
      join_none
    end

    // progress and end of stimulus
    while (now < run_cycles) begin
      repeat (10000) @(posedge clk_core);
      $display("cycle %0d: %0d frames, %0d words compared, %0d mismatches", now, frames_old, words_compared,
               mismatches);
    end
    churn_on = 0;
    wait (!bus_taken);
    run_wanted = 0;
    write_reg(ADDR_CTRL, 32'd0, 4'h1);
    stimulus_on = 0;
    draining = 1;
    $display("cycle %0d: stimulus stopped, draining", now);
    begin
      longint limit;
      limit = now + DRAIN_LIMIT;
      while (now < limit && (u_reference.u_sequencer.busy || u_candidate.u_sequencer.busy
                             || !u_reference.u_result_buffer.empty || !u_candidate.u_result_buffer.empty))
        @(posedge clk_core);
      repeat (50) @(posedge clk_core);
      if (now >= limit) mismatch("idle", "the releases did not go idle after the stimulus stopped");
    end
    if ($test$plusargs("map")) map_sweep();
    if (old_words.size() != 0)
      mismatch("result count", $sformatf("%0d words of release 1.4 never sent by the new one", old_words.size()));
    if (frames_old != frames_new)
      mismatch("frame count", $sformatf("1.4 %0d, new %0d", frames_old, frames_new));
    if (status_polls && status_reads_at_start == 0)
      mismatch("STATUS polls", $sformatf("no STATUS read executed in a frame-start cycle of release 1.4 (%0d polls)",
                                         polls));
    finish_run();
  end

endmodule
