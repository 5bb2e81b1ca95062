// Top unknown-output bench

`timescale 1ns / 1ps

module xcheck_top_tb;

  localparam int CYCLES = `CYCLES;
  localparam real CORE_PERIOD = 7.272;
  localparam real APB_PERIOD = 20.0;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        presetn = 1'b1;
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
  logic [10:0] scan_in = '0;
  wire         tdc_gate;
  wire  [1:0]  lt_phase;
  wire         lt_strobe;
  wire         res_valid;
  wire  [47:0] res_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready_pin;
  wire         apb_pslverr;
  wire  [10:0] scan_out;

  hst_top dut (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .tdc_valid   (tdc_valid),
    .tdc_zone    (tdc_zone),
    .tdc_bin     (tdc_bin),
    .tdc_gate    (tdc_gate),
    .lt_phase    (lt_phase),
    .lt_strobe   (lt_strobe),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready_pin),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Watch apb_pready through a net of its own, so that a forced value stays
  // out of the slave, which reads its own apb_pready
  wire apb_pready = apb_pready_pin;

  // Run the two clocks apart, pclk starting a third of a period late
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #(APB_PERIOD / 3);
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // Count the samples, the unknown control bits and the unknown data bits
  integer samples = 0;
  integer failures = 0;
  integer idle_unknown = 0;
  integer results = 0;
  integer strobes = 0;
  integer reads = 0;
  integer writes = 0;
  integer errors = 0;
  integer hung = 0;
  logic   checking = 1'b0;
  logic   apb_hold = 1'b0;
  logic   apb_idle = 1'b1;

`ifndef SHOW
  `define SHOW 20
`endif
  task automatic flag(string name, string value);
    failures++;
    if (failures <= `SHOW)
      $display("XCHECK FAIL %t %s = %s", $realtime, name, value);
  endtask

  // Sample the core outputs in the middle of each core cycle
  always @(negedge clk_core) if (checking) begin
    samples++;
    if ($isunknown(tdc_gate)) flag("tdc_gate", $sformatf("%b", tdc_gate));
    if ($isunknown(lt_phase)) flag("lt_phase", $sformatf("%b", lt_phase));
    if ($isunknown(lt_strobe)) flag("lt_strobe", $sformatf("%b", lt_strobe));
    if ($isunknown(res_valid)) flag("res_valid", $sformatf("%b", res_valid));
    if ($isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out));
    if (res_valid === 1'b1) begin
      if ($isunknown(res_data)) flag("res_data while res_valid", $sformatf("%h", res_data));
    end else if ($isunknown(res_data)) begin
      idle_unknown++;
    end
    strobes += lt_strobe === 1'b1;
  end

  // Sample the APB outputs in the middle of each APB cycle
  always @(negedge pclk) if (checking) begin
    if ($isunknown(apb_pready)) flag("apb_pready", $sformatf("%b", apb_pready));
    if ($isunknown(apb_pslverr)) flag("apb_pslverr", $sformatf("%b", apb_pslverr));
  end

  // Count the words that leave the result stream
  always @(posedge clk_core) if (checking)
    results += res_valid === 1'b1 && res_ready === 1'b1;

`ifdef XCHECK_FAULT
  // Force an unknown onto a control output for one cycle
  initial begin
    #(CORE_PERIOD * (CYCLES / 2));
    force apb_pready = 1'bx;
    #(APB_PERIOD);
    release apb_pready;
  end
`endif

  // Run one APB access, wait at most 64 cycles for the ready
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    apb_idle = 1'b0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'($urandom | 1) : 4'd0;
    apb_pprot = $urandom;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        if (!write && $isunknown(apb_prdata))
          flag($sformatf("apb_prdata of 0x%03h while apb_pready", address), $sformatf("%h", apb_prdata));
        errors += apb_pslverr === 1'b1;
        reads += !write;
        writes += write;
        break;
      end
      if (wait_cycles == 63) begin
        hung++;
        $display("XCHECK FAIL %t no apb_pready within 64 cycles of the access to 0x%03h", $realtime, address);
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
    apb_idle = 1'b1;
  endtask

  // Write a random legal value to a random register
  task automatic apb_random_write();
    int pick;
    pick = $urandom % 10;
    case (pick)
      0: apb_access(1'b1, 12'h004, $urandom % 4);
      1: apb_access(1'b1, 12'h008, $urandom);
      2: apb_access(1'b1, 12'h00C, 8 + $urandom % 40);
      3: apb_access(1'b1, 12'h010, $urandom % 64);
      4: apb_access(1'b1, 12'h014, $urandom % 64);
      5: apb_access(1'b1, 12'h018, $urandom);
      6: apb_access(1'b1, 12'h01C, $urandom);
      7: apb_access(1'b1, 12'h040 + 4 * ($urandom % 3), $urandom);
      8: apb_access(1'b1, 12'h080 + 4 * ($urandom % 16), $urandom);
      default: apb_access(1'b1, 12'h0C0 + 4 * ($urandom % 16), $urandom);
    endcase
  endtask

  // Configure short frames, start them, then read and write at random
  initial begin
    wait (checking);
    repeat (8) @(posedge pclk);
    apb_access(1'b1, 12'h00C, 32'd24);
    apb_access(1'b1, 12'h010, 32'd8);
    apb_access(1'b1, 12'h014, 32'd12);
    apb_access(1'b1, 12'h004, 32'd1);
    forever begin
      if (apb_hold) begin
        @(posedge pclk);
      end else if ($urandom % 8 == 0) begin
        apb_random_write();
      end else if ($urandom % 4 == 0) begin
        apb_access(1'b0, $urandom, 32'd0);
      end else begin
        apb_access(1'b0, 4 * ($urandom % 64), 32'd0);
      end
      repeat ($urandom % 4) @(posedge pclk);
    end
  end

  // Drive random hits and a random receiver
  always @(posedge clk_core) begin
    #(CORE_PERIOD * 0.1);
    tdc_valid <= $urandom;
    tdc_zone <= $urandom;
    tdc_bin <= $urandom;
    res_ready <= ($urandom % 4) != 0;
    scan_in <= $urandom;
  end

  // Reset both, then the core alone and the APB port alone mid-run
  integer seed;
  initial begin
    $timeformat(-9, 1, " ns", 1);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Assert both resets after time zero, so that the flops see the edge
    #1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge clk_core);
    #(CORE_PERIOD * 0.4) core_rst_n = 1'b1;
    #(APB_PERIOD * 0.7) presetn = 1'b1;
    repeat (4) @(posedge pclk);
    repeat (4) @(posedge clk_core);
    checking = 1'b1;
    repeat (CYCLES / 3) @(posedge clk_core);
    #(CORE_PERIOD * 0.3) core_rst_n = 1'b0;
    #(CORE_PERIOD * 4) core_rst_n = 1'b1;
    repeat (CYCLES / 3) @(posedge clk_core);
    apb_hold = 1'b1;
    wait (apb_idle);
    #(APB_PERIOD * 0.6) presetn = 1'b0;
    #(APB_PERIOD * 3) presetn = 1'b1;
    apb_hold = 1'b0;
    repeat (CYCLES / 3) @(posedge clk_core);
    $display("xcheck top: %0d samples, %0d sub-frames, %0d result words, %0d reads, %0d writes, %0d with apb_pslverr",
             samples, strobes, results, reads, writes, errors);
    $display("xcheck top: %0d samples with unknown res_data while res_valid is low", idle_unknown);
    $display("xcheck done: %0d unknown control or valid data samples, %0d hung accesses", failures, hung);
    $finish;
  end

endmodule
