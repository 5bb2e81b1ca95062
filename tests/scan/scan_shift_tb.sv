// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [31:0]       lfsr [CHAINS];
  integer            seed;
  integer            trace;

`ifdef LEVEL_TOP
  hst_top dut (
    .clk_core    (clock),
    .core_rst_n  (1'b1),
    .tdc_valid   (4'd0),
    .tdc_zone    (8'd0),
    .tdc_bin     (28'd0),
    .tdc_gate    (),
    .lt_phase    (),
    .lt_strobe   (),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_data    (),
    .pclk        (clock),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  hst_slice dut (
    .clk_core    (clock),
    .rst_n       (1'b1),
    .ts_valid    (1'b0),
    .ts_zone     (2'd0),
    .ts_bin      (7'd0),
    .ts_q        (2'd0),
    .seq_readout (1'b0),
    .cfg_taps    ('0),
    .st_ready    (),
    .st_busy     (),
    .ro_valid    (),
    .ro_zone     (),
    .ro_index    (),
    .ro_data0    (),
    .ro_data1    (),
    .ro_sat      (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Shift a pseudo-random stream into every chain, one bit a 40 ns cycle, and
  // log the inputs and outputs of each cycle after the inputs settle.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h7f4a7c15) | 32'd1;
    trace = $fopen(`TRACE, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h80200003 : 32'd0);
      end
      #1;
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
      #19 clock = 1'b1;
      #20 clock = 1'b0;
    end
    $fclose(trace);
    $display("scan shift bench: %0d cycles on %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
