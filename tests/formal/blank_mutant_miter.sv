// Blanking flag mutant miter

module blank_mutant_miter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                ro_valid,
  input  logic [7:0]          ro_index,
  input  logic [27:0]         ro_data0,
  input  logic [27:0]         ro_data1,
  input  logic                ro_sat,
  input  logic [8:0]          blank,
  input  logic                start,
  input  logic [3:1][27:0]    other_ambient,
  input  logic [3:1][27:0]    other_peak,
  input  logic [3:1][8:0]     other_peak_bin,
  input  logic [3:1][27:0]    other_below,
  input  logic [3:1][27:0]    other_above,
  input  logic [3:1]          other_saturated,
  input  logic [3:1]          other_at_blank,
  input  logic [23:0]         threshold,
  input  logic [15:0][15:0]   offsets,
  input  logic [15:0][15:0]   gains
);

  logic        original_done;
  logic [27:0] original_ambient;
  logic [27:0] original_peak;
  logic [8:0]  original_peak_bin;
  logic [27:0] original_below;
  logic [27:0] original_above;
  logic        original_saturated;
  logic        original_at_blank;

  logic        mutant_done;
  logic [27:0] mutant_ambient;
  logic [27:0] mutant_peak;
  logic [8:0]  mutant_peak_bin;
  logic [27:0] mutant_below;
  logic [27:0] mutant_above;
  logic        mutant_saturated;
  logic        mutant_at_blank;

  logic        original_write;
  logic [36:0] original_word;
  logic        original_last_result;
  logic        original_sat_event;

  logic        mutant_write;
  logic [36:0] mutant_word;
  logic        mutant_last_result;
  logic        mutant_sat_event;

  // Hold reset and the clock low until the first clock edge. Nothing else is
  // constrained: the clock may pause and reset may come back at any time.
  logic starting = 1'b1;

  always_ff @(posedge clk) starting <= 1'b0;

  always_comb begin
    if (starting) assume (!rst_n && !clk);
  end

  // lane 0, as released and mutated
  hst_peak_lane original_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ro_valid  (ro_valid),
    .ro_index  (ro_index),
    .ro_data0  (ro_data0),
    .ro_data1  (ro_data1),
    .ro_sat    (ro_sat),
    .blank     (blank),
    .done      (original_done),
    .ambient   (original_ambient),
    .peak      (original_peak),
    .peak_bin  (original_peak_bin),
    .below     (original_below),
    .above     (original_above),
    .saturated (original_saturated),
    .at_blank  (original_at_blank)
  );

  hst_peak_lane_mutant mutant_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ro_valid  (ro_valid),
    .ro_index  (ro_index),
    .ro_data0  (ro_data0),
    .ro_data1  (ro_data1),
    .ro_sat    (ro_sat),
    .blank     (blank),
    .done      (mutant_done),
    .ambient   (mutant_ambient),
    .peak      (mutant_peak),
    .peak_bin  (mutant_peak_bin),
    .below     (mutant_below),
    .above     (mutant_above),
    .saturated (mutant_saturated),
    .at_blank  (mutant_at_blank)
  );

  // one fit behind each lane 0, lanes 1 to 3 shared
  hst_fit original_fit (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .ambient     ({other_ambient, original_ambient}),
    .peak        ({other_peak, original_peak}),
    .peak_bin    ({other_peak_bin, original_peak_bin}),
    .below       ({other_below, original_below}),
    .above       ({other_above, original_above}),
    .saturated   ({other_saturated, original_saturated}),
    .at_blank    ({other_at_blank, original_at_blank}),
    .threshold   (threshold),
    .offsets     (offsets),
    .gains       (gains),
    .write       (original_write),
    .word        (original_word),
    .last_result (original_last_result),
    .sat_event   (original_sat_event)
  );

  hst_fit mutant_fit (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .ambient     ({other_ambient, mutant_ambient}),
    .peak        ({other_peak, mutant_peak}),
    .peak_bin    ({other_peak_bin, mutant_peak_bin}),
    .below       ({other_below, mutant_below}),
    .above       ({other_above, mutant_above}),
    .saturated   ({other_saturated, mutant_saturated}),
    .at_blank    ({other_at_blank, mutant_at_blank}),
    .threshold   (threshold),
    .offsets     (offsets),
    .gains       (gains),
    .write       (mutant_write),
    .word        (mutant_word),
    .last_result (mutant_last_result),
    .sat_event   (mutant_sat_event)
  );

  // compare the fit outputs
  always_comb begin
    same_write:       assert (original_write == mutant_write);
    same_word:        assert (original_word == mutant_word);
    same_last_result: assert (original_last_result == mutant_last_result);
    same_sat_event:   assert (original_sat_event == mutant_sat_event);
  end

  // Every register of both copies is equal except the flag and what it
  // feeds, listed by the generator from the RTL.
  `include "register_equalities.svh"

  // sequence the fit as the RTL does
  always_comb begin
    fit_idle_at_step_0: assert (original_fit.busy || original_fit.step == 5'd0);
    fit_step_in_range:  assert (original_fit.step <= 5'd19);
  end

`ifndef NO_FLAG_INVARIANTS

  // The flags differ only on bin 0, and only the mutant's is set.
  always_comb begin
    lane_flag_on_bin_0: assert (original_at_blank == mutant_at_blank ||
                                (mutant_at_blank && original_peak_bin == 9'd0));
    fit_flag_on_bin_0:  assert (original_fit.zone_at_blank == mutant_fit.zone_at_blank ||
                                (mutant_fit.zone_at_blank && original_fit.zone_bin == 9'd0));
  end

  // The fit's flags differ only while lane 0 is taken, from its select step
  // to the select step of lane 1.
  always_comb begin
    fit_flag_in_lane_0: assert (original_fit.zone_at_blank == mutant_fit.zone_at_blank ||
                                (original_fit.busy && original_fit.order[1:0] == 2'd0 &&
                                 original_fit.step != 5'd0) ||
                                (original_fit.busy && original_fit.order[1:0] == 2'd1 &&
                                 original_fit.step == 5'd0));
  end

  // A quotient of lane 0 outlives its flag until lane 1 has shifted all eight
  // bits out, one a step in its steps 3 to 10.
  logic [7:0] quotient_change;
  logic [7:0] quotient_renewed;

  assign quotient_change  = original_fit.u_divider.quotient ^ mutant_fit.u_divider.quotient;
  assign quotient_renewed = original_fit.step >= 5'd3 ? 8'hff >> (5'd11 - original_fit.step) : 8'h00;

  always_comb begin
    quotient_after_flag: assert (quotient_change == 8'h00 ||
                                 original_fit.zone_at_blank != mutant_fit.zone_at_blank ||
                                 (original_fit.busy && original_fit.order[1:0] == 2'd1 &&
                                  original_fit.step <= 5'd10 &&
                                  (quotient_change & quotient_renewed) == 8'h00));
  end

`endif

`ifdef REACH

  // reach a write of lane 0 with the flags apart
  always_comb begin
    flags_apart_at_write: cover (original_write && original_fit.order[1:0] == 2'd0 &&
                                 original_fit.zone_at_blank != mutant_fit.zone_at_blank);
  end

`endif

endmodule
