// Configuration byte

module hst_config_byte #(
  parameter logic [7:0] RESET = 8'h00
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       enable,
  input  logic [7:0] d,
  output logic [7:0] q
);

  logic byte_clk;

  // The gate also opens in reset, so that a simulation that sees no falling
  // edge on the reset still loads the reset value at a clock edge.
  hst_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= RESET;
    end else begin
      q <= d;
    end
  end

endmodule
