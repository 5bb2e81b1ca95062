// Frame copy of the readout settings

module hst_frame_copy
  import hst_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic [23:0]          threshold,
  input  logic [8:0]           blank,
  input  logic [TAPS-1:0][7:0] taps,
  input  logic [15:0][15:0]    offsets,
  input  logic [15:0][15:0]    gains,
  input  logic [5:0]           frame,
  input  logic [15:0]          dropped,
  output logic [23:0]          copy_threshold,
  output logic [8:0]           copy_blank,
  output logic [TAPS-1:0][7:0] copy_taps,
  output logic [15:0][15:0]    copy_offsets,
  output logic [15:0][15:0]    copy_gains,
  output logic [5:0]           copy_frame,
  output logic [15:0]          copy_dropped
);

  logic copy_clk;

  hst_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  // load at readout start
  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_threshold <= '0;
      copy_blank     <= '0;
      copy_taps      <= '0;
      copy_offsets   <= '0;
      copy_gains     <= '0;
      copy_frame     <= '0;
      copy_dropped   <= '0;
    end else begin
      copy_threshold <= threshold;
      copy_blank     <= blank;
      copy_taps      <= taps;
      copy_offsets   <= offsets;
      copy_gains     <= gains;
      copy_frame     <= frame;
      copy_dropped   <= dropped;
    end
  end

endmodule
