// Histogram slice bench

`timescale 1ns / 1ps

module hst_slice_tb;

  import hst_pkg::TAPS;

  localparam int ZONES = 4;
  localparam int BINS = 512;
  localparam int PAIRS = 256;
  localparam int WORDS = ZONES * PAIRS;
  localparam int COUNT_MAX = 65535;
  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int MAX_ERRORS = 25;

  // The last of the 256 post-reset clears is requested in the 256th cycle
  // after the release and written four edges later. The last of the 1,024
  // reads reaches port A 1,026 edges after seq_readout and is cleared two
  // edges after that. st_ready rises and st_busy falls with that write.
  localparam int READY_DELAY = 259;
  localparam int BUSY_LAST = 1027;
  localparam int VALID_DELAY = (TAPS <= 8) ? 11 : (TAPS == 9) ? 12 : 13;

  // spacing rules of the slice ports
  localparam int QUIET_BEFORE = 10;
  localparam int AFTER_BUSY = 5;

  // Clock and reset
  real period_ns;
  logic clk_core;
  logic clock_on;
  logic rst_n;

  // Ports
  logic                ts_valid;
  logic [1:0]          ts_zone;
  logic [6:0]          ts_bin;
  logic [1:0]          ts_q;
  logic                seq_readout;
  logic [8*TAPS-1:0]   cfg_taps;
  logic                st_ready;
  logic                st_busy;
  logic                ro_valid;
  logic [1:0]          ro_zone;
  logic [7:0]          ro_index;
  logic [27:0]         ro_data0;
  logic [27:0]         ro_data1;
  logic                ro_sat;
  logic                scan_en;
  logic [1:0]          scan_in;
  logic [1:0]          scan_out;

  hst_slice dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .ts_valid    (ts_valid),
    .ts_zone     (ts_zone),
    .ts_bin      (ts_bin),
    .ts_q        (ts_q),
    .seq_readout (seq_readout),
    .cfg_taps    (cfg_taps),
    .st_ready    (st_ready),
    .st_busy     (st_busy),
    .ro_valid    (ro_valid),
    .ro_zone     (ro_zone),
    .ro_index    (ro_index),
    .ro_data0    (ro_data0),
    .ro_data1    (ro_data1),
    .ro_sat      (ro_sat),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string test_name;
  int seed;
  int errors;
  longint watchdog_limit;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", edges, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Clock generation, stopped low while clock_on is low
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.272;
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clock_on || clk_core) clk_core = ~clk_core;
    end
  end

  // Watchdog, in time so that it also fires with the clock stopped
  initial begin
    #1;
    while ($realtime < watchdog_limit * period_ns) #(100.0 * period_ns);
    $display("ERROR cycle %0d: watchdog expired in test %s", edges, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------
  // Slice model
  // ------------------------------------------------------------------

  // Expected outputs of one readout
  class readout_t;
    int number;
    longint start;
    int hits;
    logic [27:0] data0 [WORDS];
    logic [27:0] data1 [WORDS];
    bit sat [WORDS];
  endclass

  // Cycle n follows posedge n
  longint edges;
  bit checking;

  int counts [ZONES][BINS];
  int hits_taken;
  int readouts_started;
  int readouts_checked;
  int readouts_cancelled;
  readout_t pending [$];

  longint ready_at;
  longint busy_from;
  longint busy_to;
  longint last_hit;
  longint last_readout;

  bit held_known;
  logic [65:0] held;

  function automatic void clear_counts();
    foreach (counts[z, b]) counts[z][b] = 0;
    hits_taken = 0;
  endfunction

  function automatic bit busy_expected(longint cycle);
    return busy_from >= 0 && cycle >= busy_from && cycle <= busy_to;
  endfunction

  function automatic bit ready_expected(longint cycle);
    return ready_at >= 0 && cycle >= ready_at;
  endfunction

  function automatic logic [65:0] ro_word();
    return {ro_zone, ro_index, ro_data0, ro_data1, ro_sat};
  endfunction

  // Compute the filter of every zone from the counts, then empty them
  task automatic open_readout(longint cycle);
    readout_t r = new();
    logic signed [7:0] taps [TAPS];
    r.number = readouts_started++;
    r.start = cycle;
    r.hits = hits_taken;
    for (int i = 0; i < TAPS; i++) taps[i] = cfg_taps[8*i +: 8];
    for (int z = 0; z < ZONES; z++) begin
      for (int m = 0; m < PAIRS; m++) begin
        longint y [2];
        for (int half = 0; half < 2; half++) begin
          int n = 2 * m + half;
          y[half] = 0;
          for (int i = 0; i < TAPS; i++) begin
            int b = n + i - CENTRE;
            if (b >= 0 && b < BINS) y[half] += longint'(taps[i]) * longint'(counts[z][b]);
          end
          if (y[half] >= (longint'(1) << 27) || y[half] < -(longint'(1) << 27))
            fail($sformatf("model: filter output %0d beyond 28 bits", y[half]));
        end
        r.data0[PAIRS * z + m] = 28'(y[0]);
        r.data1[PAIRS * z + m] = 28'(y[1]);
        r.sat[PAIRS * z + m] = counts[z][2 * m] == COUNT_MAX || counts[z][2 * m + 1] == COUNT_MAX;
      end
    end
    pending.push_back(r);
    $display("[%0d] readout %0d starts, %0d hits", cycle, r.number, hits_taken);
    clear_counts();
    busy_from = cycle + 1;
    busy_to = cycle + BUSY_LAST;
    last_readout = cycle;
  endtask

  // Take the inputs of one cycle, and check that the bench keeps the spacing rules
  task automatic take_inputs(longint cycle);
    if (ts_valid) begin
      int zone = int'(ts_zone);
      int fine = 4 * int'(ts_bin) + int'(ts_q);
      if (!ready_expected(cycle) || busy_expected(cycle) || seq_readout)
        fail("bench stimulus: hit while the slice clears or reads out");
      if (counts[zone][fine] < COUNT_MAX) counts[zone][fine]++;
      hits_taken++;
      last_hit = cycle;
    end
    if (seq_readout) begin
      if (!ready_expected(cycle) || busy_expected(cycle))
        fail("bench stimulus: seq_readout while the slice clears or reads out");
      if (busy_from >= 0 && cycle < busy_to + 1 + AFTER_BUSY)
        fail("bench stimulus: seq_readout too soon after st_busy fell");
      if (cycle - last_hit <= QUIET_BEFORE)
        fail("bench stimulus: hit in the 10 cycles before seq_readout");
      open_readout(cycle);
    end
  endtask

  // Check every output in every cycle
  task automatic check_outputs(longint cycle);
    readout_t r = null;
    int k;
    bit ready = ready_expected(cycle);
    bit busy = busy_expected(cycle);

    if (st_ready !== ready) fail($sformatf("st_ready %0d, expected %0d", st_ready, ready));
    if (st_busy !== busy) fail($sformatf("st_busy %0d, expected %0d", st_busy, busy));

    if (pending.size() > 0 && cycle >= pending[0].start + VALID_DELAY) r = pending[0];
    if (r == null) begin
      if (ro_valid !== 1'b0) fail("ro_valid high outside a readout");
      if (held_known && ro_word() !== held) fail("ro_* changed while ro_valid was low");
      return;
    end

    k = int'(cycle - (r.start + VALID_DELAY));
    if (ro_valid !== 1'b1) begin
      fail($sformatf("readout %0d: ro_valid low for output %0d", r.number, k));
    end else if (ro_zone !== 2'(k / PAIRS) || ro_index !== 8'(k % PAIRS)) begin
      fail($sformatf("readout %0d: ro_zone %0d ro_index %0d, expected %0d %0d", r.number, ro_zone, ro_index,
                     k / PAIRS, k % PAIRS));
    end else if (ro_data0 !== r.data0[k] || ro_data1 !== r.data1[k] || ro_sat !== r.sat[k]) begin
      fail($sformatf("readout %0d zone %0d pair %0d: got %0d %0d sat %0d, expected %0d %0d sat %0d", r.number,
                     k / PAIRS, k % PAIRS, $signed(ro_data0), $signed(ro_data1), ro_sat, $signed(r.data0[k]),
                     $signed(r.data1[k]), r.sat[k]));
    end
    held = ro_word();
    held_known = 1;
    if (k == WORDS - 1) begin
      $display("[%0d] readout %0d checked, %0d hits", cycle, r.number, r.hits);
      readouts_checked++;
      void'(pending.pop_front());
    end
  endtask

  always @(posedge clk_core) begin
    edges++;
    if (checking && rst_n) take_inputs(edges - 1);
  end

  always @(negedge clk_core) begin
    if (checking && rst_n) check_outputs(edges);
  end

  // Reset clears the model at once and its release starts the clear
  always @(negedge rst_n) begin
    checking = 1;
    readouts_cancelled += pending.size();
    pending.delete();
    clear_counts();
    ready_at = -1;
    busy_from = -1;
    busy_to = -1;
    held_known = 0;
    #0.1;
    if (st_ready !== 1'b0 || st_busy !== 1'b0 || ro_valid !== 1'b0)
      fail("st_ready, st_busy or ro_valid high during reset");
  end

  always @(posedge rst_n) ready_at = edges + READY_DELAY;

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  // Fine bins of the last three hits, for forwarding distances
  int recent_zone [3];
  int recent_fine [3];

  task automatic idle_inputs();
    ts_valid = 1'b0;
    ts_zone = 2'($urandom);
    ts_bin = 7'($urandom);
    ts_q = 2'($urandom);
    seq_readout = 1'b0;
    cfg_taps = {TAPS{8'($urandom)}} ^ (8*TAPS)'({$urandom, $urandom, $urandom});
  endtask

  task automatic step();
    @(negedge clk_core);
    idle_inputs();
  endtask

  task automatic hit(int zone, int fine);
    ts_valid = 1'b1;
    ts_zone = 2'(zone);
    ts_bin = 7'(fine >> 2);
    ts_q = 2'(fine);
    for (int i = 2; i > 0; i--) begin
      recent_zone[i] = recent_zone[i-1];
      recent_fine[i] = recent_fine[i-1];
    end
    recent_zone[0] = zone;
    recent_fine[0] = fine;
  endtask

  // A fine bin whose word lies in the given bank
  function automatic int fine_in_bank(int bank);
    int q = $urandom_range(3);
    int coarse = 4 * $urandom_range(31) + ((bank - 2 * (q >> 1)) & 3);
    return 4 * coarse + q;
  endfunction

  // Random hits: a peak per zone over a flat floor, with repeats at
  // forwarding distances and hits on the other half of a recent word
  int peak_bin [ZONES];

  task automatic random_hit();
    int zone, fine;
    case ($urandom_range(9))
      0, 1: begin
        int back = $urandom_range(2);
        zone = recent_zone[back];
        fine = recent_fine[back];
      end
      2: begin
        zone = recent_zone[0];
        fine = recent_fine[0] ^ 1;
      end
      3, 4, 5: begin
        zone = $urandom_range(3);
        fine = peak_bin[zone] + $urandom_range(6) - 3;
        if (fine < 0) fine = 0;
        if (fine > BINS - 1) fine = BINS - 1;
      end
      default: begin
        zone = $urandom_range(3);
        fine = $urandom_range(BINS - 1);
      end
    endcase
    hit(zone, fine);
  endtask

  function automatic void new_peaks();
    for (int z = 0; z < ZONES; z++) begin
      case ($urandom_range(5))
        0: peak_bin[z] = $urandom_range(2);
        1: peak_bin[z] = BINS - 1 - $urandom_range(2);
        default: peak_bin[z] = $urandom_range(BINS - 1);
      endcase
    end
  endfunction

  // Offer hits for a number of cycles, the first in the given bank
  task automatic acquire(int length, int rate, int first_bank);
    new_peaks();
    for (int i = 0; i < length; i++) begin
      if (i > 0) step();
      if (i == 0 && first_bank >= 0) hit($urandom_range(3), fine_in_bank(first_bank));
      else if ($urandom_range(99) < rate) random_hit();
    end
  endtask

  function automatic logic [8*TAPS-1:0] random_taps();
    logic [8*TAPS-1:0] taps;
    for (int i = 0; i < TAPS; i++) begin
      case ($urandom_range(7))
        0: taps[8*i +: 8] = 8'h80;
        1: taps[8*i +: 8] = 8'h7F;
        2: taps[8*i +: 8] = 8'h00;
        default: taps[8*i +: 8] = 8'($urandom);
      endcase
    end
    return taps;
  endfunction

  // Stay quiet until seq_readout is allowed, then give it
  task automatic readout(logic [8*TAPS-1:0] taps);
    step();
    while (edges - last_hit <= QUIET_BEFORE || (busy_from >= 0 && edges < busy_to + 1 + AFTER_BUSY)) step();
    seq_readout = 1'b1;
    cfg_taps = taps;
  endtask

  // Step to the first cycle with st_busy low after a readout
  task automatic wait_busy_fall();
    int limit = BUSY_LAST + 20;
    step();
    while (st_busy === 1'b1 && limit > 0) begin
      step();
      limit--;
    end
    if (limit == 0) fail("st_busy did not fall");
  endtask

  task automatic wait_ready();
    int limit = READY_DELAY + 20;
    step();
    while (st_ready !== 1'b1 && limit > 0) begin
      step();
      limit--;
    end
    if (limit == 0) fail("st_ready did not rise");
  endtask

  task automatic wait_outputs();
    step();
    while (pending.size() > 0) step();
    repeat (8) step();
  endtask

  // Assert rst_n inside a cycle and release it just after an edge, as the
  // top's reset synchronizer does
  task automatic pulse_reset(int edges_held);
    idle_inputs();
    #(period_ns * $urandom_range(10, 40) / 100.0);
    rst_n = 1'b0;
    repeat (edges_held) @(posedge clk_core);
    #(period_ns / 8.0);
    rst_n = 1'b1;
    step();
  endtask

  // Change rst_n only while the clock stands still, as a tester does
  task automatic stopped_reset();
    idle_inputs();
    clock_on = 1'b0;
    #(2.0 * period_ns);
    rst_n = 1'b0;
    #(2.0 * period_ns);
    rst_n = 1'b1;
    #(2.0 * period_ns);
    clock_on = 1'b1;
    step();
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // Readouts with hits from the first cycle after st_busy falls
  task automatic test_readout();
    logic [8*TAPS-1:0] triangle;
    watchdog_limit = 40000;
    for (int i = 0; i < TAPS; i++) triangle[8*i +: 8] = 8'((i + 1 < TAPS - i) ? i + 1 : TAPS - i);
    pulse_reset(4);
    wait_ready();
    acquire(400, 80, 0);
    readout(triangle);
    for (int r = 1; r < 12; r++) begin
      wait_busy_fall();
      case (r % 4)
        0: acquire($urandom_range(200, 600), 70, 0);
        1: acquire($urandom_range(1, 8), 100, 0);
        2: ;
        default: acquire($urandom_range(20, 80), 90, $urandom_range(3));
      endcase
      readout(random_taps());
    end
    wait_outputs();
  endtask

  // Reset at power-up, in the clear, in hits and in readouts
  task automatic test_reset();
    watchdog_limit = 60000;
    stopped_reset();
    wait_ready();
    for (int round = 0; round < 10; round++) begin
      case (round % 5)
        0: begin
          $display("[%0d] reset in the clear", edges);
          pulse_reset($urandom_range(2, 5));
          repeat ($urandom_range(1, READY_DELAY - 2)) step();
          pulse_reset($urandom_range(2, 5));
          wait_ready();
        end
        1: begin
          $display("[%0d] reset among hits", edges);
          acquire($urandom_range(50, 300), 80, 0);
          if (round < 5) pulse_reset($urandom_range(2, 5));
          else stopped_reset();
          wait_ready();
        end
        2, 3: begin
          $display("[%0d] reset in a readout", edges);
          acquire($urandom_range(50, 300), 80, -1);
          readout(random_taps());
          repeat ($urandom_range(0, BUSY_LAST + VALID_DELAY)) step();
          if (round % 5 == 2) pulse_reset($urandom_range(2, 5));
          else stopped_reset();
          wait_ready();
        end
        default: begin
          $display("[%0d] reset with the clock stopped after a full readout", edges);
          acquire($urandom_range(50, 300), 80, 0);
          readout(random_taps());
          wait_busy_fall();
          stopped_reset();
          wait_ready();
        end
      endcase

      // check that the clear left every bin empty
      acquire($urandom_range(10, 200), 60, 0);
      readout(random_taps());
      wait_outputs();
    end
  endtask

  // Fine bin with coarse bin in 4k to 4k + 3 whose word lies in the given bank
  function automatic int fine_at(int bank, int q, int k);
    return 4 * (4 * k + ((bank - 2 * (q >> 1)) & 3)) + q;
  endfunction

  // Hit each bin in turn for some rounds, so that a bin repeats every
  // fines.size() cycles
  task automatic rotate(int zone, int fines [$], int rounds);
    for (int r = 0; r < rounds; r++) begin
      foreach (fines[i]) begin
        hit(zone, fines[i]);
        step();
      end
    end
  endtask

  // Counts that reach and pass 65,535 in every bank through the newest
  // entry, the older entry and the SRAM, with the largest taps
  task automatic test_saturate();
    logic [8*TAPS-1:0] taps;
    watchdog_limit = 900000;
    for (int i = 0; i < TAPS; i++) taps[8*i +: 8] = (i % 2 == 0) ? 8'h80 : 8'h7F;
    pulse_reset(3);
    wait_ready();

    $display("[%0d] saturate: each bank's bin every cycle", edges);
    for (int bank = 0; bank < 4; bank++) rotate(bank, '{fine_at(bank, bank, 3 + bank)}, COUNT_MAX + 2 - bank);
    readout(taps);
    wait_busy_fall();

    $display("[%0d] saturate: two bins every other cycle", edges);
    rotate(1, '{fine_at(0, 1, 20), fine_at(1, 2, 20)}, COUNT_MAX - 1);
    rotate(2, '{fine_at(2, 3, 9), fine_at(3, 0, 9)}, COUNT_MAX + 1);
    readout(taps);
    wait_busy_fall();

    $display("[%0d] saturate: four bins every fourth cycle", edges);
    rotate(3, '{fine_at(0, 2, 31), fine_at(1, 3, 0), fine_at(2, 0, 17), fine_at(3, 1, 30)}, COUNT_MAX);
    hit(3, fine_at(2, 0, 17));
    for (int i = 0; i < 8; i++) begin
      step();
      hit(0, 511 - i / 2);
    end
    readout(taps);

    // the words must be empty again
    wait_busy_fall();
    acquire(100, 80, 0);
    readout(taps);
    wait_outputs();
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  task automatic finish_run();
    if (readouts_checked + readouts_cancelled != readouts_started)
      fail($sformatf("%0d of %0d readouts checked, %0d cut by reset", readouts_checked, readouts_started,
                     readouts_cancelled));
    $display("test %s: %0d readouts checked, %0d cut by reset, %0d errors", test_name, readouts_checked,
             readouts_cancelled, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "readout";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    edges = 0;
    checking = 0;
    watchdog_limit = 1000;
    ready_at = -1;
    busy_from = -1;
    busy_to = -1;
    last_hit = -1000;
    last_readout = -1000;
    readouts_started = 0;
    readouts_checked = 0;
    readouts_cancelled = 0;
    held_known = 0;
    clear_counts();
    foreach (recent_fine[i]) begin
      recent_zone[i] = 0;
      recent_fine[i] = 0;
    end
    clock_on = 1'b1;
    rst_n = 1'b1;
    ts_valid = 1'b0;
    ts_zone = 2'b0;
    ts_bin = 7'b0;
    ts_q = 2'b0;
    seq_readout = 1'b0;
    cfg_taps = '0;
    scan_en = 1'b0;
    scan_in = 2'b0;
    $display("test %s, seed %0d, clk_core %0.3f ns, TAPS %0d", test_name, seed, period_ns, TAPS);

    case (test_name)
      "readout": test_readout();
      "reset": test_reset();
      "saturate": test_saturate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
