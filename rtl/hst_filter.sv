// Matched filter

module hst_filter (
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic [8*hst_pkg::TAPS-1:0]  cfg_taps,
  input  logic                        feed,
  input  logic                        centre,
  input  logic [7:0]                  centre_next,
  input  logic [31:0]                 pair_in,
  output logic                        ro_valid,
  output logic [1:0]                  ro_zone,
  output logic [7:0]                  ro_index,
  output logic [27:0]                 ro_data0,
  output logic [27:0]                 ro_data1,
  output logic                        ro_sat
);

  localparam int TAPS = hst_pkg::TAPS;
  localparam int CENTRE = (TAPS - 1) / 2;

  // window in pairs, oldest pair first in the sample slots
  localparam int AHEAD = (TAPS - CENTRE) / 2;
  localparam int BEHIND = (CENTRE + 1) / 2;
  localparam int DEPTH = AHEAD + BEHIND + 1;
  localparam int FIRST = 2 * BEHIND - CENTRE;

  localparam int PRODUCT_BITS = 24;

  function automatic int tree_levels(int leaves);
    int nodes;
    int levels;
    nodes = leaves;
    levels = 0;
    while (nodes > 1) begin
      nodes = (nodes + 1) / 2;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(TAPS);

  // taps, taken at readout start
  logic               tap_clk;
  logic signed [7:0]  tap [TAPS];

  hst_clock_gate u_tap_gate (
    .clk       (clk_core),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int i = 0; i < TAPS; i++) begin
      tap[i] <= cfg_taps[8*i +: 8];
    end
  end

  // pair delay line, newest pair in slot 0
  logic        line_clk;
  logic [31:0] line [DEPTH];

  hst_clock_gate u_line_gate (
    .clk       (clk_core),
    .enable    (feed),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= pair_in;
    for (int d = 1; d < DEPTH; d++) begin
      line[d] <= line[d-1];
    end
  end

  // Mask every pair outside the centre's zone. Zones are read back to back,
  // so the window straddles two zones at each zone edge.
  logic [DEPTH-1:0] keep;
  logic [DEPTH-1:0] keep_next;

  always_comb begin
    for (int d = 0; d < DEPTH; d++) begin
      if (d < AHEAD) begin
        keep_next[d] = centre_next <= 8'(255 - AHEAD + d);
      end else if (d > AHEAD) begin
        keep_next[d] = centre_next >= 8'(d - AHEAD);
      end else begin
        keep_next[d] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    keep <= keep_next;
  end

  logic signed [16:0] operand [2*DEPTH];

  always_comb begin
    for (int slot = 0; slot < 2 * DEPTH; slot++) begin
      operand[slot] = keep[DEPTH-1-slot/2] ? {1'b0, line[DEPTH-1-slot/2][16*(slot%2) +: 16]} : 17'sd0;
    end
  end

  // products, then one adder level per stage
  logic [LEVELS:0] valid;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LEVELS-1:0], centre};
    end
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = (TAPS + (1 << level) - 1) >> level;
    localparam int WIDTH = PRODUCT_BITS + level;

    logic                    stage_clk;
    logic signed [WIDTH-1:0] even_sum [NODES];
    logic signed [WIDTH-1:0] odd_sum [NODES];
    logic                    saturated;

    if (level == 0) begin : g_products
      hst_clock_gate u_gate (
        .clk       (clk_core),
        .enable    (centre),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        for (int i = 0; i < TAPS; i++) begin
          even_sum[i] <= WIDTH'(operand[FIRST+i]) * WIDTH'(tap[i]);
          odd_sum[i] <= WIDTH'(operand[FIRST+1+i]) * WIDTH'(tap[i]);
        end
        saturated <= (&line[AHEAD][15:0]) | (&line[AHEAD][31:16]);
      end
    end else begin : g_adders
      localparam int BELOW = (TAPS + (1 << (level - 1)) - 1) >> (level - 1);

      hst_clock_gate u_gate (
        .clk       (clk_core),
        .enable    (valid[level-1]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (2 * node + 1 < BELOW) begin : g_add
          always_ff @(posedge stage_clk) begin
            even_sum[node] <= WIDTH'(g_level[level-1].even_sum[2*node]) + WIDTH'(g_level[level-1].even_sum[2*node+1]);
            odd_sum[node] <= WIDTH'(g_level[level-1].odd_sum[2*node]) + WIDTH'(g_level[level-1].odd_sum[2*node+1]);
          end
        end else begin : g_pass
          always_ff @(posedge stage_clk) begin
            even_sum[node] <= WIDTH'(g_level[level-1].even_sum[2*node]);
            odd_sum[node] <= WIDTH'(g_level[level-1].odd_sum[2*node]);
          end
        end
      end

      always_ff @(posedge stage_clk) begin
        saturated <= g_level[level-1].saturated;
      end
    end
  end

  // outputs, the last adder level is the output register
  logic [9:0] position;

  always_ff @(posedge g_level[LEVELS].stage_clk) begin
    position <= ro_valid ? position + 10'd1 : 10'd0;
  end

  assign ro_valid = valid[LEVELS];
  assign ro_zone = position[9:8];
  assign ro_index = position[7:0];
  assign ro_data0 = 28'(g_level[LEVELS].even_sum[0]);
  assign ro_data1 = 28'(g_level[LEVELS].odd_sum[0]);
  assign ro_sat = g_level[LEVELS].saturated;

endmodule
