// APB slave and request crossing

module hst_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  input  logic        acknowledge,
  output logic [9:0]  bus_address,
  output logic [31:0] bus_wdata,
  output logic [3:0]  bus_strobe,
  output logic        bus_write,
  input  logic [31:0] read_data
);

  logic core_reset_gated_n;
  logic core_reset_early_n;
  logic core_reset_delay_n;
  logic core_reset_copy_n;
  logic handshake_rst_n;
  logic acknowledge_sync;
  logic accepted;
  logic loaded;
  logic pending;
  logic start;
  logic refuse;
  logic admit;
  logic raise;
  logic complete;
  logic hold_clk;
  logic answer_clk;

  // copy the core reset into the pclk domain
  // In test mode the copy is held inactive, so that the tester's core reset
  // never reaches a pclk flop. Both resets then come from their own port.
  assign core_reset_gated_n = core_rst_n || test_mode;

  hst_reset_sync u_core_reset_copy (
    .clk       (pclk),
    .rst_in_n  (core_reset_gated_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_early_n)
  );

  // The copy passes two plain flops, so that the slave decides on a
  // synchronous signal.
  always_ff @(posedge pclk) begin
    core_reset_delay_n <= core_reset_early_n;
    core_reset_copy_n  <= core_reset_delay_n;
  end

  // The handshake is reset only when both resets are asserted, so that a
  // request raised before presetn still completes.
  assign handshake_rst_n = test_mode ? rst_n : (rst_n || core_reset_early_n);

  hst_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (handshake_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Decide at the start of the access phase. No access is admitted while the
  // slave's own reset is held, or one access could be handed over twice.
  assign start    = rst_n && apb_psel && apb_penable && !apb_pready && !accepted;
  assign refuse   = start && !core_reset_copy_n;
  assign admit    = ((start && core_reset_copy_n) || (accepted && !loaded)) && !pending && !request;
  assign raise    = (admit || pending) && !acknowledge_sync;
  assign complete = loaded && request && acknowledge_sync;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      loaded   <= 1'b0;
    end else begin
      accepted <= (accepted && !complete) || (start && core_reset_copy_n);
      loaded   <= (loaded && !complete) || admit;
    end
  end

  // The answer survives presetn alone, so that an access completed in the
  // cycle that presetn falls is seen as complete and not presented again.
  always_ff @(posedge pclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= refuse || complete;
      apb_pslverr <= refuse;
    end
  end

  // run the four-phase handshake
  always_ff @(posedge pclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= (admit || pending) && acknowledge_sync;
      request <= (request && !acknowledge_sync) || raise;
    end
  end

  // hold the access for the core
  hst_clock_gate u_hold_gate (
    .clk       (pclk),
    .enable    (admit),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    bus_address <= apb_paddr[11:2];
    bus_wdata   <= apb_pwdata;
    bus_strobe  <= apb_pstrb;
    bus_write   <= apb_pwrite;
  end

  // return the read data, or zero on an error
  hst_clock_gate u_answer_gate (
    .clk       (pclk),
    .enable    (refuse || complete),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= read_data & {32{complete}};
    end
  end

endmodule
