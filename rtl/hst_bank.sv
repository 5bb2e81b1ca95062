// Histogram bank

module hst_bank (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        hit_valid,
  input  logic [7:0]  hit_address,
  input  logic        hit_half,
  input  logic        seq_read,
  input  logic        seq_clear,
  input  logic [7:0]  seq_address,
  output logic [31:0] word,
  output logic        word_valid
);

  logic        queue_valid;
  logic [7:0]  queue_address;
  logic        queue_half;

  logic        request_read;
  logic        request_clear;
  logic [7:0]  request_address;
  logic        request_half;

  logic        sample_read;
  logic        sample_clear;
  logic [7:0]  sample_address;
  logic        sample_half;

  logic        update_read;
  logic        update_clear;
  logic [7:0]  update_address;
  logic        update_half;

  logic        newest_valid;
  logic [8:0]  newest_bin;
  logic [15:0] newest_count;
  logic        older_valid;
  logic [8:0]  older_bin;
  logic [15:0] older_count;

  logic        update_hit;
  logic [8:0]  update_bin;
  logic [15:0] stored_count;
  logic        newest_match;
  logic        older_match;
  logic [15:0] newest_next;
  logic [15:0] older_next;
  logic [15:0] stored_next;
  logic [15:0] next_count;
  logic [15:0] written_count;
  logic        write_enable;
  logic [31:0] write_data;
  logic [31:0] write_mask;
  logic [31:0] read_data;

  // bank queue, one deep
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    queue_address <= hit_address;
    queue_half <= hit_half;
  end

  // read request, the sequencer takes the port over the queue
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      request_read <= 1'b0;
      request_clear <= 1'b0;
    end else begin
      request_read <= queue_valid | seq_read;
      request_clear <= seq_clear;
      assert (!(queue_valid && seq_clear))
        else $error("hit meets a sequencer access in one bank");
    end
  end

  always_ff @(posedge clk_core) begin
    request_address <= seq_clear ? seq_address : queue_address;
    request_half <= queue_half;
  end

  // follow the access the SRAM samples
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample_read <= 1'b0;
      sample_clear <= 1'b0;
      update_read <= 1'b0;
      update_clear <= 1'b0;
    end else begin
      sample_read <= request_read;
      sample_clear <= request_clear;
      update_read <= sample_read;
      update_clear <= sample_clear;
    end
  end

  always_ff @(posedge clk_core) begin
    sample_address <= request_address;
    sample_half <= request_half;
    update_address <= sample_address;
    update_half <= sample_half;
  end

  // Capture A_DOUT with nothing ahead of the flop, because the macro's
  // access time leaves too little of the cycle for any logic.
  always_ff @(posedge clk_core) begin
    word <= read_data;
  end

  assign word_valid = update_read & update_clear;

  // select the half, forward, count
  assign update_hit = update_read & ~update_clear;
  assign update_bin = {update_address, update_half};
  assign stored_count = update_half ? word[31:16] : word[15:0];
  assign newest_match = newest_valid & (newest_bin == update_bin);
  assign older_match = older_valid & (older_bin == update_bin);

  // Increment every candidate before the select, so that the compare runs
  // beside the adders and the loop through the newest entry stays short.
  assign newest_next = (&newest_count) ? newest_count : newest_count + 16'd1;
  assign older_next = (&older_count) ? older_count : older_count + 16'd1;
  assign stored_next = (&stored_count) ? stored_count : stored_count + 16'd1;

  always_comb begin
    if (newest_match) begin
      next_count = newest_next;
    end else if (older_match) begin
      next_count = older_next;
    end else begin
      next_count = stored_next;
    end
  end

  // write the count into its half, or clear the whole word
  assign written_count = update_clear ? 16'd0 : next_count;
  assign write_enable = update_read | update_clear;
  assign write_data = {written_count, written_count};
  assign write_mask = {{16{update_clear | update_half}}, {16{update_clear | ~update_half}}};

  // forwarding entries for the two writes the SRAM read cannot see
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      older_valid <= 1'b0;
    end else if (start) begin
      newest_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      newest_valid <= update_hit;
      older_valid <= newest_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    newest_bin <= update_bin;
    newest_count <= next_count;
    older_bin <= newest_bin;
    older_count <= newest_count;
  end

  // SRAM macro
  hst_sram u_sram (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .read_enable   (request_read),
    .read_address  (request_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (update_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Check forwarding against the pipeline's own view of the hazard. A
  // write one edge ahead must hit the newest entry and one two edges ahead
  // the older, so no entry older than two cycles is ever used.
  logic sample_hit;
  logic request_hit;
  logic near_seen;
  logic far_seen_sample;
  logic far_seen;

  assign sample_hit = sample_read & ~sample_clear;
  assign request_hit = request_read & ~request_clear;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      near_seen <= 1'b0;
      far_seen_sample <= 1'b0;
      far_seen <= 1'b0;
    end else begin
      near_seen <= update_hit & sample_hit & (update_bin == {sample_address, sample_half});
      far_seen_sample <= update_hit & request_hit & (update_bin == {request_address, request_half});
      far_seen <= far_seen_sample;
      if (update_hit) begin
        assert (newest_match == near_seen)
          else $error("newest forwarding entry disagrees with a write one edge ahead");
        assert (older_match == far_seen)
          else $error("older forwarding entry disagrees with a write two edges ahead");
      end
    end
  end

endmodule
