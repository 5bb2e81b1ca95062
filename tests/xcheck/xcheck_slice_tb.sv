// Slice unknown-output bench

`timescale 1ns / 1ps

module xcheck_slice_tb;

  localparam int TAPS = hst_pkg::TAPS;
  localparam int CYCLES = `CYCLES;
  localparam real PERIOD = 7.272;

  logic              clk_core = 1'b0;
  logic              rst_n = 1'b1;
  logic              ts_valid = 1'b0;
  logic [1:0]        ts_zone = '0;
  logic [6:0]        ts_bin = '0;
  logic [1:0]        ts_q = '0;
  logic              seq_readout = 1'b0;
  logic [8*TAPS-1:0] cfg_taps = '0;
  logic [1:0]        scan_in = '0;
  wire               st_ready;
  wire               st_busy_pin;
  wire               ro_valid;
  wire  [1:0]        ro_zone;
  wire  [7:0]        ro_index;
  wire  [27:0]       ro_data0;
  wire  [27:0]       ro_data1;
  wire               ro_sat;
  wire  [1:0]        scan_out;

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
    .st_busy     (st_busy_pin),
    .ro_valid    (ro_valid),
    .ro_zone     (ro_zone),
    .ro_index    (ro_index),
    .ro_data0    (ro_data0),
    .ro_data1    (ro_data1),
    .ro_sat      (ro_sat),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Watch st_busy through a net of its own, so that a forced value stays
  // out of the slice
  wire st_busy = st_busy_pin;

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Count the samples, the unknown control bits and the unknown data bits
  integer samples = 0;
  integer failures = 0;
  integer idle_unknown = 0;
  integer readouts = 0;
  integer valid_samples = 0;
  integer hits = 0;
  logic   checking = 1'b0;

`ifndef SHOW
  `define SHOW 20
`endif
  task automatic flag(string name, string value);
    failures++;
    if (failures <= `SHOW)
      $display("XCHECK FAIL %t %s = %s", $realtime, name, value);
  endtask

  // Sample the outputs in the middle of each cycle
  always @(negedge clk_core) if (checking) begin
    samples++;
    if ($isunknown(st_ready)) flag("st_ready", $sformatf("%b", st_ready));
    if ($isunknown(st_busy)) flag("st_busy", $sformatf("%b", st_busy));
    if ($isunknown(ro_valid)) flag("ro_valid", $sformatf("%b", ro_valid));
    if ($isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out));
    if (ro_valid === 1'b1) begin
      valid_samples++;
      if ($isunknown(ro_zone)) flag("ro_zone while ro_valid", $sformatf("%b", ro_zone));
      if ($isunknown(ro_index)) flag("ro_index while ro_valid", $sformatf("%b", ro_index));
      if ($isunknown(ro_data0)) flag("ro_data0 while ro_valid", $sformatf("%b", ro_data0));
      if ($isunknown(ro_data1)) flag("ro_data1 while ro_valid", $sformatf("%b", ro_data1));
      if ($isunknown(ro_sat)) flag("ro_sat while ro_valid", $sformatf("%b", ro_sat));
    end else if ($isunknown({ro_zone, ro_index, ro_data0, ro_data1, ro_sat})) begin
      idle_unknown++;
    end
  end

`ifdef XCHECK_FAULT
  // Force an unknown onto a control output for one cycle
  initial begin
    #(PERIOD * (CYCLES / 2));
    force st_busy = 1'bx;
    #(PERIOD);
    release st_busy;
  end
`endif

  // Drive legal stimulus: hits only while the slice is ready and idle,
  // a readout now and then, a second reset in the middle of the run.
  // Keep the top's spacing around a readout, which is stricter than the
  // slice's ports tell: a hit in the cycle before seq_readout meets the first
  // clear in its bank, and a seq_readout in the three cycles after st_busy
  // falls finds the filter still running.
`ifndef DRAIN
  `define DRAIN 10
`endif
`ifndef SETTLE
  `define SETTLE 8
`endif
  integer seed;
  integer quiet = 0;
  integer settled = 0;
  logic   pending = 1'b0;
  initial begin
    $timeformat(-9, 1, " ns", 1);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Assert the reset after time zero, so that the flops see the edge
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk_core);
    #(PERIOD * 0.3) rst_n = 1'b1;
    repeat (4) @(posedge clk_core);
    checking = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk_core);
      #(PERIOD * 0.1);
      ts_valid = 1'b0;
      seq_readout = 1'b0;
      if (cycle == CYCLES / 3) begin
        #(PERIOD * 0.2) rst_n = 1'b0;
        #(PERIOD * 3) rst_n = 1'b1;
      end
      if (st_ready === 1'b1 && st_busy === 1'b0) begin
        if (pending && quiet >= `DRAIN && settled >= `SETTLE) begin
          seq_readout = 1'b1;
          readouts++;
          pending = 1'b0;
        end else if (!pending) begin
          pending = $urandom % 400 == 0;
          ts_valid = ($urandom % 4) != 0;
          hits += ts_valid;
          cfg_taps = {$urandom, $urandom};
        end
      end
      quiet = ts_valid ? 0 : quiet + 1;
      settled = st_busy === 1'b0 ? settled + 1 : 0;
      ts_zone = $urandom;
      ts_bin = $urandom;
      ts_q = $urandom;
      scan_in = $urandom;
    end
    $display("xcheck slice: %0d samples, %0d hits, %0d readouts, %0d samples with ro_valid high",
             samples, hits, readouts, valid_samples);
    $display("xcheck slice: %0d samples with unknown ro data while ro_valid is low", idle_unknown);
    $display("xcheck done: %0d unknown control or valid data samples", failures);
    $finish;
  end

endmodule
