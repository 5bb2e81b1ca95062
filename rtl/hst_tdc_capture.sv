// TDC capture and hit accounting

module hst_tdc_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       tdc_valid,
  input  logic [7:0]       tdc_zone,
  input  logic [27:0]      tdc_bin,
  input  logic             hit_take,
  input  logic             hit_in_frame,
  input  logic             frame_start,
  input  logic             late_clear,
  output logic [3:0]       hit_valid,
  output logic [7:0]       hit_zone,
  output logic [27:0]      hit_bin,
  output logic [3:0][23:0] hits,
  output logic [15:0]      late_count,
  output logic             late_event,
  output logic [15:0]      dropped
);

  logic [3:0]  taken;
  logic [3:0]  lost;
  logic [2:0]  lost_count;
  logic [16:0] late_sum;
  logic [15:0] lost_zone;

  // capture next to the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= '0;
      hit_zone  <= '0;
      hit_bin   <= '0;
    end else begin
      hit_valid <= tdc_valid;
      hit_zone  <= tdc_zone;
      hit_bin   <= tdc_bin;
    end
  end

  // split taken and dropped hits
  assign taken      = hit_valid & {4{hit_take}};
  assign lost       = hit_valid & {4{!hit_take}};
  assign late_event = |lost;

  // count taken hits per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_hits
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hits[lane] <= '0;
      end else if (frame_start) begin
        hits[lane] <= '0;
      end else begin
        hits[lane] <= hits[lane] + 24'(taken[lane]);
      end
    end
  end

  // count dropped hits, saturating
  assign lost_count = 3'(lost[0]) + 3'(lost[1]) + 3'(lost[2]) + 3'(lost[3]);
  assign late_sum   = {1'b0, late_count} + 17'(lost_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
    end else if (late_clear) begin
      late_count <= '0;
    end else if (late_sum[16]) begin
      late_count <= '1;
    end else begin
      late_count <= late_sum[15:0];
    end
  end

  // flag the zones of hits dropped in the frame
  for (genvar lane = 0; lane < 4; lane++) begin : g_lost_zone
    for (genvar zone = 0; zone < 4; zone++) begin : g_zone
      assign lost_zone[4 * lane + zone] = lost[lane] && hit_zone[2 * lane +: 2] == 2'(zone);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (frame_start) begin
      dropped <= '0;
    end else if (hit_in_frame) begin
      dropped <= dropped | lost_zone;
    end
  end

endmodule
