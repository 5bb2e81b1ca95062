// Lane register under a slice

module hst_lane (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hit_valid,
  input  logic [1:0] hit_zone,
  input  logic [6:0] hit_bin,
  input  logic       hit_take,
  input  logic [1:0] hit_q,
  input  logic       readout,
  output logic       ts_valid,
  output logic [1:0] ts_zone,
  output logic [6:0] ts_bin,
  output logic [1:0] ts_q,
  output logic       seq_readout
);

  // gate the hit and attach its phase offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_valid    <= 1'b0;
      ts_zone     <= '0;
      ts_bin      <= '0;
      ts_q        <= '0;
      seq_readout <= 1'b0;
    end else begin
      ts_valid    <= hit_valid && hit_take;
      ts_zone     <= hit_zone;
      ts_bin      <= hit_bin;
      ts_q        <= hit_q;
      seq_readout <= readout;
    end
  end

endmodule
