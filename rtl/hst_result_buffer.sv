// Result buffer and stream

module hst_result_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [36:0] word,
  input  logic [5:0]  frame,
  input  logic [15:0] dropped,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [47:0] res_data,
  output logic        empty
);

  logic [15:0][36:0] storage;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [3:0]        count;
  logic [3:0]        zone;
  logic [36:0]       head;
  logic              stored;
  logic              advance;
  logic              take;

  // store each result in its own word
  for (genvar i = 0; i < 16; i++) begin : g_word
    logic        word_clk;
    logic [36:0] entry;

    hst_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_pointer == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= word;
      end
    end

    assign storage[i] = entry;
  end

  // advance the write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(write);
    end
  end

  // move the oldest word to the output register
  assign stored  = write_pointer != read_pointer;
  assign advance = !res_valid || res_ready;
  assign take    = advance && stored;
  assign empty   = !stored && !res_valid;
  assign head    = storage[read_pointer];

  // The zone order and the frame are the same in every frame, so they are
  // added at the output and not stored.
  assign zone = {count[1:0], count[3:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid    <= 1'b0;
      res_data     <= '0;
      read_pointer <= '0;
      count        <= '0;
    end else begin
      if (advance) begin
        res_valid <= stored;
      end
      if (take) begin
        res_data     <= {zone, head[36:35], dropped[zone], head[34:18], frame, head[17:0]};
        read_pointer <= read_pointer + 4'd1;
        count        <= count + 4'd1;
      end
    end
  end

endmodule
