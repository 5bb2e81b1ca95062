// Post-reset clear and readout sequencer

module hst_readout (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       start,
  output logic       st_ready,
  output logic       st_busy,
  output logic [3:0] seq_read,
  output logic [3:0] seq_clear,
  output logic [7:0] seq_address,
  output logic       feed,
  output logic       centre,
  output logic [7:0] centre_next
);

  // pairs the filter looks ahead of its centre
  localparam int TAPS = hst_pkg::TAPS;
  localparam int AHEAD = (TAPS - (TAPS - 1) / 2) / 2;

  // A clear is written three edges after its request, so each phase runs
  // three counts past its last request.
  localparam int CLEAR_WORDS = 256;
  localparam int CLEAR_DONE = CLEAR_WORDS + 2;
  localparam int READ_WORDS = 1024;
  localparam int READ_DONE = READ_WORDS + 2;

  // the head register loads word k at count k + 3, the window centres one later
  localparam int CENTRE_FIRST = 4 + AHEAD;
  localparam int CENTRE_LAST = READ_WORDS + 3 + AHEAD;

  logic        ready;
  logic        active;
  logic        busy;
  logic [10:0] count;

  logic        clear_request;
  logic        read_request;
  logic [1:0]  read_bank;

  // sequence state
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      active <= 1'b0;
      busy <= 1'b0;
      count <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        busy <= 1'b1;
        count <= '0;
      end else if (!ready || active) begin
        count <= count + 11'd1;
      end
      if (!ready && count == 11'(CLEAR_DONE)) begin
        ready <= 1'b1;
      end
      if (active && count == 11'(READ_DONE)) begin
        busy <= 1'b0;
      end
      if (active && count == 11'(CENTRE_LAST)) begin
        active <= 1'b0;
      end
      assert (!(start && (!ready || active)))
        else $error("readout requested while the slice is clearing or reading");
    end
  end

  assign st_ready = ready;
  assign st_busy = busy;

  // Word j of zone z holds coarse bin j >> 1 with q[1] = j[0], so its bank is
  // (c[1:0] + 2 q[1]) mod 4 and its address {z, c[6:2], q[1]}.
  assign clear_request = !ready && count < 11'(CLEAR_WORDS);
  assign read_request = active && count < 11'(READ_WORDS);
  assign read_bank = {count[2] ^ count[0], count[1]};
  assign seq_address = ready ? {count[9:8], count[7:3], count[0]} : count[7:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      seq_read[bank] = read_request && read_bank == 2'(bank);
      seq_clear[bank] = clear_request || seq_read[bank];
    end
  end

  // filter control
  assign feed = active;
  assign centre = active && count >= 11'(CENTRE_FIRST);
  assign centre_next = count[7:0] - 8'(CENTRE_FIRST - 1);

endmodule
