diff -ruN a/rtl/hst_divider.sv b/rtl/hst_divider.sv
--- a/rtl/hst_divider.sv
+++ b/rtl/hst_divider.sv
@@ -8,6 +8,7 @@
   input  logic [28:0] denominator,
   input  logic        absolute,
   input  logic        iterate,
+  input  logic        zero,
   output logic [7:0]  quotient,
   output logic        negative
 );
@@ -37,7 +38,7 @@
       negative  <= remainder[29];
     end else if (iterate) begin
       remainder <= {fits ? difference[28:0] : remainder[28:0], 1'b0};
-      quotient  <= {quotient[6:0], fits};
+      quotient  <= {quotient[6:0], fits && !zero};
     end
   end
 
diff -ruN a/rtl/hst_fit.sv b/rtl/hst_fit.sv
--- a/rtl/hst_fit.sv
+++ b/rtl/hst_fit.sv
@@ -10,6 +10,7 @@
   input  logic [3:0][27:0]    below,
   input  logic [3:0][27:0]    above,
   input  logic [3:0]          saturated,
+  input  logic [3:0]          at_blank,
   input  logic [23:0]         threshold,
   input  logic [15:0][15:0]   offsets,
   input  logic [15:0][15:0]   gains,
@@ -94,7 +95,8 @@
     end
   end
 
-  // divide for the offset
+  // A peak on BLANK takes only zero quotient bits, so its offset is 0 while
+  // the position logic and the divisor path stay as released.
   hst_divider u_divider (
     .clk         (clk),
     .rst_n       (rst_n),
@@ -103,6 +105,7 @@
     .denominator (curvature),
     .absolute    (busy && step == STEP_ABSOLUTE),
     .iterate     (busy && step > STEP_ABSOLUTE && step <= STEP_DIVIDE),
+    .zero        (at_blank[lane]),
     .quotient    (quotient),
     .negative    (negative)
   );
@@ -148,7 +151,7 @@
       saturated_held <= 1'b0;
     end else if (busy && step == STEP_MULTIPLY) begin
       position       <= position_sum[18] ? 18'd0 : position_sum[17:0];
-      edge_held      <= edge_bin;
+      edge_held      <= edge_bin || at_blank[lane];
       saturated_held <= saturated[lane];
     end
   end
diff -ruN a/rtl/hst_frame_copy.sv b/rtl/hst_frame_copy.sv
--- a/rtl/hst_frame_copy.sv
+++ b/rtl/hst_frame_copy.sv
@@ -8,12 +8,14 @@
   input  logic                 scan_en,
   input  logic                 load,
   input  logic [23:0]          threshold,
+  input  logic [8:0]           blank,
   input  logic [TAPS-1:0][7:0] taps,
   input  logic [15:0][15:0]    offsets,
   input  logic [15:0][15:0]    gains,
   input  logic [5:0]           frame,
   input  logic [15:0]          dropped,
   output logic [23:0]          copy_threshold,
+  output logic [8:0]           copy_blank,
   output logic [TAPS-1:0][7:0] copy_taps,
   output logic [15:0][15:0]    copy_offsets,
   output logic [15:0][15:0]    copy_gains,
@@ -34,6 +36,7 @@
   always_ff @(posedge copy_clk or negedge rst_n) begin
     if (!rst_n) begin
       copy_threshold <= '0;
+      copy_blank     <= '0;
       copy_taps      <= '0;
       copy_offsets   <= '0;
       copy_gains     <= '0;
@@ -41,6 +44,7 @@
       copy_dropped   <= '0;
     end else begin
       copy_threshold <= threshold;
+      copy_blank     <= blank;
       copy_taps      <= taps;
       copy_offsets   <= offsets;
       copy_gains     <= gains;
diff -ruN a/rtl/hst_peak_lane.sv b/rtl/hst_peak_lane.sv
--- a/rtl/hst_peak_lane.sv
+++ b/rtl/hst_peak_lane.sv
@@ -9,13 +9,15 @@
   input  logic [27:0] ro_data0,
   input  logic [27:0] ro_data1,
   input  logic        ro_sat,
+  input  logic [8:0]  blank,
   output logic        done,
   output logic [27:0] ambient,
   output logic [27:0] peak,
   output logic [8:0]  peak_bin,
   output logic [27:0] below,
   output logic [27:0] above,
-  output logic        saturated
+  output logic        saturated,
+  output logic        at_blank
 );
 
   logic               pair_valid;
@@ -26,8 +28,10 @@
   logic signed [27:0] previous_odd;
 
   logic               first;
+  logic               start;
   logic               last;
   logic               pick_odd;
+  logic               take_odd;
   logic               replace;
   logic signed [27:0] candidate;
 
@@ -68,7 +72,13 @@
   assign last      = pair_index == 8'd255;
   assign pick_odd  = odd > even;
   assign candidate = pick_odd ? odd : even;
-  assign replace   = first || (pair_valid && candidate > best);
+
+  // The search starts at the pair of bin BLANK, which always replaces, so
+  // the loads of earlier pairs are overwritten. An odd BLANK leaves only the
+  // odd bin of that pair, and the forced pick is kept out of the compare.
+  assign start     = pair_valid && pair_index == blank[8:1];
+  assign take_odd  = pick_odd || (start && blank[0]);
+  assign replace   = start || (pair_valid && candidate > best);
 
   // accumulate the zone
   always_ff @(posedge clk or negedge rst_n) begin
@@ -94,11 +104,11 @@
       best_above    <= '0;
       above_pending <= 1'b0;
     end else if (replace) begin
-      best          <= candidate;
-      best_bin      <= {pair_index, pick_odd};
-      best_below    <= pick_odd ? even : (first ? 28'sd0 : previous_odd);
-      best_above    <= pick_odd ? 28'sd0 : odd;
-      above_pending <= pick_odd && !last;
+      best          <= take_odd ? odd : even;
+      best_bin      <= {pair_index, take_odd};
+      best_below    <= take_odd ? even : (first ? 28'sd0 : previous_odd);
+      best_above    <= take_odd ? 28'sd0 : odd;
+      above_pending <= take_odd && !last;
     end else if (above_pending) begin
       best_above    <= even;
       above_pending <= 1'b0;
@@ -121,6 +131,7 @@
       below     <= '0;
       above     <= '0;
       saturated <= 1'b0;
+      at_blank  <= 1'b0;
     end else begin
       ambient   <= sum[36:9];
       peak      <= best;
@@ -128,6 +139,7 @@
       below     <= best_below;
       above     <= best_above;
       saturated <= zone_sat;
+      at_blank  <= blank != 9'd0 && best_bin == blank;
     end
   end
 
diff -ruN a/rtl/hst_regfile.sv b/rtl/hst_regfile.sv
--- a/rtl/hst_regfile.sv
+++ b/rtl/hst_regfile.sv
@@ -27,6 +27,7 @@
   output logic [5:0]            guard,
   output logic [5:0]            latency,
   output logic [23:0]           threshold,
+  output logic [8:0]            blank,
   output logic [TAPS-1:0][7:0]  taps,
   output logic [15:0][15:0]     offsets,
   output logic [15:0][15:0]     gains
@@ -41,6 +42,7 @@
   localparam logic [9:0] ADDR_LATENCY    = 10'h005;
   localparam logic [9:0] ADDR_THRESHOLD  = 10'h006;
   localparam logic [9:0] ADDR_LATE_COUNT = 10'h007;
+  localparam logic [9:0] ADDR_BLANK      = 10'h00C;
   localparam logic [9:0] ADDR_TAPS       = 10'h010;
   localparam logic [9:0] ADDR_OFFSET     = 10'h020;
   localparam logic [9:0] ADDR_GAIN       = 10'h030;
@@ -141,6 +143,21 @@
     );
   end
 
+  // Store BLANK in plain flops, so that the change brings no clock gate of
+  // its own into the released top's clock tree.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      blank <= '0;
+    end else begin
+      if (write_byte[0] && bus_address == ADDR_BLANK) begin
+        blank[7:0] <= bus_wdata[7:0];
+      end
+      if (write_byte[1] && bus_address == ADDR_BLANK) begin
+        blank[8] <= bus_wdata[8];
+      end
+    end
+  end
+
   // store the taps, a triangle at reset
   for (genvar i = 0; i < TAPS; i++) begin : g_tap
     hst_config_byte #(
@@ -205,6 +222,7 @@
       ADDR_LATENCY:    read_value = {26'b0, latency};
       ADDR_THRESHOLD:  read_value = {8'b0, threshold};
       ADDR_LATE_COUNT: read_value = {16'b0, late_count};
+      ADDR_BLANK:      read_value = {23'b0, blank};
       default: begin
         if (bus_address[9:2] == 8'h02) begin
           read_value = {8'b0, hits[bus_address[1:0]]};
diff -ruN a/rtl/hst_top.sv b/rtl/hst_top.sv
--- a/rtl/hst_top.sv
+++ b/rtl/hst_top.sv
@@ -56,11 +56,13 @@
   logic [5:0]                        guard;
   logic [5:0]                        latency;
   logic [23:0]                       threshold;
+  logic [8:0]                        blank;
   logic [TAPS-1:0][7:0]              taps;
   logic [15:0][15:0]                 offsets;
   logic [15:0][15:0]                 gains;
 
   logic [23:0]                       copy_threshold;
+  logic [8:0]                        copy_blank;
   logic [TAPS-1:0][7:0]              copy_taps;
   logic [15:0][15:0]                 copy_offsets;
   logic [15:0][15:0]                 copy_gains;
@@ -110,6 +112,7 @@
   logic [3:0][27:0]                  below;
   logic [3:0][27:0]                  above;
   logic [3:0]                        saturated;
+  logic [3:0]                        at_blank;
 
   logic                              fit_write;
   logic [36:0]                       fit_word;
@@ -182,6 +185,7 @@
     .guard        (guard),
     .latency      (latency),
     .threshold    (threshold),
+    .blank        (blank),
     .taps         (taps),
     .offsets      (offsets),
     .gains        (gains)
@@ -193,12 +197,14 @@
     .scan_en        (scan_en),
     .load           (readout_start),
     .threshold      (threshold),
+    .blank          (blank),
     .taps           (taps),
     .offsets        (offsets),
     .gains          (gains),
     .frame          (frame),
     .dropped        (dropped),
     .copy_threshold (copy_threshold),
+    .copy_blank     (copy_blank),
     .copy_taps      (copy_taps),
     .copy_offsets   (copy_offsets),
     .copy_gains     (copy_gains),
@@ -372,13 +378,15 @@
       .ro_data0  (ro_data0[k]),
       .ro_data1  (ro_data1[k]),
       .ro_sat    (ro_sat[k]),
+      .blank     (copy_blank),
       .done      (zone_done[k]),
       .ambient   (ambient[k]),
       .peak      (peak[k]),
       .peak_bin  (peak_bin[k]),
       .below     (below[k]),
       .above     (above[k]),
-      .saturated (saturated[k])
+      .saturated (saturated[k]),
+      .at_blank  (at_blank[k])
     );
   end
 
@@ -393,6 +401,7 @@
     .below       (below),
     .above       (above),
     .saturated   (saturated),
+    .at_blank    (at_blank),
     .threshold   (copy_threshold),
     .offsets     (copy_offsets),
     .gains       (copy_gains),
