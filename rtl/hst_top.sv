// Histogram engine top level

module hst_top
  import hst_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic [3:0]             tdc_valid,
  input  logic [7:0]             tdc_zone,
  input  logic [27:0]            tdc_bin,
  output logic                   tdc_gate,
  output logic [1:0]             lt_phase,
  output logic                   lt_strobe,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RESULT_BITS-1:0] res_data,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]            scan_out
);

  logic                              core_reset_n;
  logic                              apb_reset_n;

  logic                              request;
  logic                              acknowledge;
  logic [9:0]                        bus_address;
  logic [31:0]                       bus_wdata;
  logic [3:0]                        bus_strobe;
  logic                              bus_write;
  logic [31:0]                       read_data;

  logic                              run;
  logic                              once_request;
  logic                              late_clear;
  logic [15:0]                       window;
  logic [5:0]                        guard;
  logic [5:0]                        latency;
  logic [23:0]                       threshold;
  logic [8:0]                        blank;
  logic [TAPS-1:0][7:0]              taps;
  logic [15:0][15:0]                 offsets;
  logic [15:0][15:0]                 gains;

  logic [23:0]                       copy_threshold;
  logic [8:0]                        copy_blank;
  logic [TAPS-1:0][7:0]              copy_taps;
  logic [15:0][15:0]                 copy_offsets;
  logic [15:0][15:0]                 copy_gains;
  logic [5:0]                        copy_frame;
  logic [15:0]                       copy_dropped;

  logic                              hit_take;
  logic [1:0]                        hit_q;
  logic                              hit_in_frame;
  logic                              frame_start;
  logic                              readout_start;
  logic                              readout_issue;
  logic                              ready;
  logic                              busy;
  logic [5:0]                        frame;
  logic                              buffer_empty;
  logic                              last_result;
  logic                              sat_event;

  logic [3:0]                        hit_valid;
  logic [7:0]                        hit_zone;
  logic [27:0]                       hit_bin;
  logic [3:0][23:0]                  hits;
  logic [15:0]                       late_count;
  logic                              late_event;
  logic [15:0]                       dropped;

  logic [3:0]                        ts_valid;
  logic [3:0][ZONE_BITS-1:0]         ts_zone;
  logic [3:0][COARSE_BITS-1:0]       ts_bin;
  logic [3:0][1:0]                   ts_q;
  logic [3:0]                        seq_readout;
  logic [3:0]                        st_ready;

  logic [3:0]                        ro_valid;
  logic [3:0][7:0]                   ro_index;
  logic [3:0][FILTER_BITS-1:0]       ro_data0;
  logic [3:0][FILTER_BITS-1:0]       ro_data1;
  logic [3:0]                        ro_sat;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                        zone_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][27:0]                  ambient;
  logic [3:0][27:0]                  peak;
  logic [3:0][8:0]                   peak_bin;
  logic [3:0][27:0]                  below;
  logic [3:0][27:0]                  above;
  logic [3:0]                        saturated;
  logic [3:0]                        at_blank;

  logic                              fit_write;
  logic [36:0]                       fit_word;

  // Tie the scan outputs low, the chains are stitched after synthesis.
  assign scan_out = '0;

  // synchronize the resets
  hst_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  hst_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // connect the APB port and registers
  hst_apb_slave u_apb_slave (
    .pclk        (pclk),
    .rst_n       (apb_reset_n),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request     (request),
    .acknowledge (acknowledge),
    .bus_address (bus_address),
    .bus_wdata   (bus_wdata),
    .bus_strobe  (bus_strobe),
    .bus_write   (bus_write),
    .read_data   (read_data)
  );

  hst_regfile u_regfile (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .request      (request),
    .acknowledge  (acknowledge),
    .bus_address  (bus_address),
    .bus_wdata    (bus_wdata),
    .bus_strobe   (bus_strobe),
    .bus_write    (bus_write),
    .read_data    (read_data),
    .ready        (ready),
    .busy         (busy),
    .frame        (frame),
    .late_event   (late_event),
    .sat_event    (sat_event),
    .hits         (hits),
    .late_count   (late_count),
    .run          (run),
    .once_request (once_request),
    .late_clear   (late_clear),
    .window       (window),
    .guard        (guard),
    .latency      (latency),
    .threshold    (threshold),
    .blank        (blank),
    .taps         (taps),
    .offsets      (offsets),
    .gains        (gains)
  );

  hst_frame_copy u_frame_copy (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .load           (readout_start),
    .threshold      (threshold),
    .blank          (blank),
    .taps           (taps),
    .offsets        (offsets),
    .gains          (gains),
    .frame          (frame),
    .dropped        (dropped),
    .copy_threshold (copy_threshold),
    .copy_blank     (copy_blank),
    .copy_taps      (copy_taps),
    .copy_offsets   (copy_offsets),
    .copy_gains     (copy_gains),
    .copy_frame     (copy_frame),
    .copy_dropped   (copy_dropped)
  );

  // sequence frames and capture hits
  hst_sequencer u_sequencer (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .run           (run),
    .once_request  (once_request),
    .window        (window),
    .guard         (guard),
    .latency       (latency),
    .slice_ready   (st_ready),
    .buffer_empty  (buffer_empty),
    .last_result   (last_result),
    .tdc_gate      (tdc_gate),
    .lt_phase      (lt_phase),
    .lt_strobe     (lt_strobe),
    .hit_take      (hit_take),
    .hit_q         (hit_q),
    .hit_in_frame  (hit_in_frame),
    .frame_start   (frame_start),
    .readout_start (readout_start),
    .readout_issue (readout_issue),
    .ready         (ready),
    .busy          (busy),
    .frame         (frame)
  );

  hst_tdc_capture u_tdc_capture (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .tdc_valid    (tdc_valid),
    .tdc_zone     (tdc_zone),
    .tdc_bin      (tdc_bin),
    .hit_take     (hit_take),
    .hit_in_frame (hit_in_frame),
    .frame_start  (frame_start),
    .late_clear   (late_clear),
    .hit_valid    (hit_valid),
    .hit_zone     (hit_zone),
    .hit_bin      (hit_bin),
    .hits         (hits),
    .late_count   (late_count),
    .late_event   (late_event),
    .dropped      (dropped)
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane
    hst_lane u_lane (
      .clk         (clk_core),
      .rst_n       (core_reset_n),
      .hit_valid   (hit_valid[k]),
      .hit_zone    (hit_zone[2 * k +: 2]),
      .hit_bin     (hit_bin[7 * k +: 7]),
      .hit_take    (hit_take),
      .hit_q       (hit_q),
      .readout     (readout_issue),
      .ts_valid    (ts_valid[k]),
      .ts_zone     (ts_zone[k]),
      .ts_bin      (ts_bin[k]),
      .ts_q        (ts_q[k]),
      .seq_readout (seq_readout[k])
    );
  end

  // The zone order and readout length are fixed, so ro_zone and st_busy
  // stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  hst_slice u_slice0 (
    .clk_core    (clk_core),
    .rst_n       (core_reset_n),
    .ts_valid    (ts_valid[0]),
    .ts_zone     (ts_zone[0]),
    .ts_bin      (ts_bin[0]),
    .ts_q        (ts_q[0]),
    .seq_readout (seq_readout[0]),
    .cfg_taps    (copy_taps),
    .st_ready    (st_ready[0]),
    .st_busy     (),
    .ro_valid    (ro_valid[0]),
    .ro_zone     (),
    .ro_index    (ro_index[0]),
    .ro_data0    (ro_data0[0]),
    .ro_data1    (ro_data1[0]),
    .ro_sat      (ro_sat[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    ()
  );

  hst_slice u_slice1 (
    .clk_core    (clk_core),
    .rst_n       (core_reset_n),
    .ts_valid    (ts_valid[1]),
    .ts_zone     (ts_zone[1]),
    .ts_bin      (ts_bin[1]),
    .ts_q        (ts_q[1]),
    .seq_readout (seq_readout[1]),
    .cfg_taps    (copy_taps),
    .st_ready    (st_ready[1]),
    .st_busy     (),
    .ro_valid    (ro_valid[1]),
    .ro_zone     (),
    .ro_index    (ro_index[1]),
    .ro_data0    (ro_data0[1]),
    .ro_data1    (ro_data1[1]),
    .ro_sat      (ro_sat[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    ()
  );

  hst_slice u_slice2 (
    .clk_core    (clk_core),
    .rst_n       (core_reset_n),
    .ts_valid    (ts_valid[2]),
    .ts_zone     (ts_zone[2]),
    .ts_bin      (ts_bin[2]),
    .ts_q        (ts_q[2]),
    .seq_readout (seq_readout[2]),
    .cfg_taps    (copy_taps),
    .st_ready    (st_ready[2]),
    .st_busy     (),
    .ro_valid    (ro_valid[2]),
    .ro_zone     (),
    .ro_index    (ro_index[2]),
    .ro_data0    (ro_data0[2]),
    .ro_data1    (ro_data1[2]),
    .ro_sat      (ro_sat[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    ()
  );

  hst_slice u_slice3 (
    .clk_core    (clk_core),
    .rst_n       (core_reset_n),
    .ts_valid    (ts_valid[3]),
    .ts_zone     (ts_zone[3]),
    .ts_bin      (ts_bin[3]),
    .ts_q        (ts_q[3]),
    .seq_readout (seq_readout[3]),
    .cfg_taps    (copy_taps),
    .st_ready    (st_ready[3]),
    .st_busy     (),
    .ro_valid    (ro_valid[3]),
    .ro_zone     (),
    .ro_index    (ro_index[3]),
    .ro_data0    (ro_data0[3]),
    .ro_data1    (ro_data1[3]),
    .ro_sat      (ro_sat[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // find peaks, fit and stream results
  for (genvar k = 0; k < 4; k++) begin : g_peak
    hst_peak_lane u_peak_lane (
      .clk       (clk_core),
      .rst_n     (core_reset_n),
      .scan_en   (scan_en),
      .ro_valid  (ro_valid[k]),
      .ro_index  (ro_index[k]),
      .ro_data0  (ro_data0[k]),
      .ro_data1  (ro_data1[k]),
      .ro_sat    (ro_sat[k]),
      .blank     (copy_blank),
      .done      (zone_done[k]),
      .ambient   (ambient[k]),
      .peak      (peak[k]),
      .peak_bin  (peak_bin[k]),
      .below     (below[k]),
      .above     (above[k]),
      .saturated (saturated[k]),
      .at_blank  (at_blank[k])
    );
  end

  // Slices run in lockstep, so lane 0 finishing a zone starts all four fits.
  hst_fit u_fit (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .start       (zone_done[0]),
    .ambient     (ambient),
    .peak        (peak),
    .peak_bin    (peak_bin),
    .below       (below),
    .above       (above),
    .saturated   (saturated),
    .at_blank    (at_blank),
    .threshold   (copy_threshold),
    .offsets     (copy_offsets),
    .gains       (copy_gains),
    .write       (fit_write),
    .word        (fit_word),
    .last_result (last_result),
    .sat_event   (sat_event)
  );

  hst_result_buffer u_result_buffer (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .write     (fit_write),
    .word      (fit_word),
    .frame     (copy_frame),
    .dropped   (copy_dropped),
    .res_ready (res_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .empty     (buffer_empty)
  );

endmodule
