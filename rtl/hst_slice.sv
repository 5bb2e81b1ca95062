// Histogram slice

module hst_slice (
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        ts_valid,
  input  logic [1:0]                  ts_zone,
  input  logic [6:0]                  ts_bin,
  input  logic [1:0]                  ts_q,
  input  logic                        seq_readout,
  input  logic [8*hst_pkg::TAPS-1:0]  cfg_taps,
  output logic                        st_ready,
  output logic                        st_busy,
  output logic                        ro_valid,
  output logic [1:0]                  ro_zone,
  output logic [7:0]                  ro_index,
  output logic [27:0]                 ro_data0,
  output logic [27:0]                 ro_data1,
  output logic                        ro_sat,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out
);

  logic        hit_valid;
  logic [1:0]  hit_zone;
  logic [6:0]  hit_bin;
  logic [1:0]  hit_q;

  logic [1:0]  hit_bank;
  logic [7:0]  hit_address;
  logic [3:0]  bank_hit;

  logic [3:0]  seq_read;
  logic [3:0]  seq_clear;
  logic [7:0]  seq_address;
  logic        feed;
  logic        centre;
  logic [7:0]  centre_next;

  logic [31:0] bank_word [4];
  logic [3:0]  bank_word_valid;
  logic [31:0] pair_in;

  // slice input register
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= ts_valid;
      assert (!(ts_valid && (!st_ready || st_busy || seq_readout)))
        else $error("hit while the slice clears or reads out");
    end
  end

  always_ff @(posedge clk_core) begin
    hit_zone <= ts_zone;
    hit_bin <= ts_bin;
    hit_q <= ts_q;
  end

  // bank map
  assign hit_bank = {hit_bin[1] ^ hit_q[1], hit_bin[0]};
  assign hit_address = {hit_zone, hit_bin[6:2], hit_q[1]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_hit[bank] = hit_valid && hit_bank == 2'(bank);
    end
  end

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    hst_bank u_bank (
      .clk_core    (clk_core),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .start       (seq_readout),
      .hit_valid   (bank_hit[bank]),
      .hit_address (hit_address),
      .hit_half    (hit_q[0]),
      .seq_read    (seq_read[bank]),
      .seq_clear   (seq_clear[bank]),
      .seq_address (seq_address),
      .word        (bank_word[bank]),
      .word_valid  (bank_word_valid[bank])
    );
  end

  // readout sequencer
  hst_readout u_readout (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .start       (seq_readout),
    .st_ready    (st_ready),
    .st_busy     (st_busy),
    .seq_read    (seq_read),
    .seq_clear   (seq_clear),
    .seq_address (seq_address),
    .feed        (feed),
    .centre      (centre),
    .centre_next (centre_next)
  );

  // pick the bank that holds the word being read out
  always_comb begin
    pair_in = '0;
    for (int bank = 0; bank < 4; bank++) begin
      pair_in = pair_in | (bank_word[bank] & {32{bank_word_valid[bank]}});
    end
  end

  // matched filter
  hst_filter u_filter (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (seq_readout),
    .cfg_taps    (cfg_taps),
    .feed        (feed),
    .centre      (centre),
    .centre_next (centre_next),
    .pair_in     (pair_in),
    .ro_valid    (ro_valid),
    .ro_zone     (ro_zone),
    .ro_index    (ro_index),
    .ro_data0    (ro_data0),
    .ro_data1    (ro_data1),
    .ro_sat      (ro_sat)
  );

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
