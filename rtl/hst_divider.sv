// Serial divider for the peak offset

module hst_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [28:0] numerator,
  input  logic [28:0] denominator,
  input  logic        absolute,
  input  logic        iterate,
  input  logic        zero,
  output logic [7:0]  quotient,
  output logic        negative
);

  logic [29:0] remainder;
  logic [28:0] divisor;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fits;

  // take one quotient bit per step, integer bit first
  assign difference = {1'b0, remainder} - {2'b0, divisor};
  assign fits       = !difference[30];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor   <= '0;
      quotient  <= '0;
      negative  <= 1'b0;
    end else if (load) begin
      remainder <= {numerator[28], numerator};
      divisor   <= denominator;
    end else if (absolute) begin
      remainder <= remainder[29] ? -remainder : remainder;
      negative  <= remainder[29];
    end else if (iterate) begin
      remainder <= {fits ? difference[28:0] : remainder[28:0], 1'b0};
      quotient  <= {quotient[6:0], fits && !zero};
    end
  end

endmodule
