diff -ruN a/designs/hst_top.json b/designs/hst_top.json
--- a/designs/hst_top.json
+++ b/designs/hst_top.json
@@ -70,7 +70,8 @@
       "+test=core_reset",
       "+test=apb_reset",
       "+test=registers",
-      "+test=capture_reset"
+      "+test=capture_reset",
+      "+test=blank"
     ]
   },
   "macros": [
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -21,6 +21,8 @@
     signal_rate: float = 0.0
     ambient_rate: float = 0.0
     jitter_ps: float = 0.0
+    near_ps: float = None
+    near_rate: float = 0.0
 
 
 @dataclass(frozen=True)
@@ -47,10 +49,14 @@
             for zone in range(hm.LOCAL_ZONES):
                 zone_plan = plan.zones[4 * lane + zone]
                 tof = None if zone_plan.tof_ps is None else zone_plan.tof_ps[frame]
-                zone_bins.append(hm.photon_bins(rng, phase, plan.window, tof,
-                                                zone_plan.signal_rate,
-                                                zone_plan.ambient_rate,
-                                                zone_plan.jitter_ps))
+                bins = hm.photon_bins(rng, phase, plan.window, tof, zone_plan.signal_rate,
+                                      zone_plan.ambient_rate, zone_plan.jitter_ps)
+
+                # add the cover glass return, drawn only where a plan has one
+                if zone_plan.near_rate:
+                    bins += hm.photon_bins(rng, phase, plan.window, zone_plan.near_ps,
+                                           zone_plan.near_rate, 0.0, zone_plan.jitter_ps)
+                zone_bins.append(bins)
 
             # refuse a lane that would lose photons
             load = sum(len(bins) for bins in zone_bins)
@@ -86,6 +92,23 @@
         raise AssertionError(f"{plan.name} frame {frame}:\n  " + "\n  ".join(problems))
 
 
+# Each near return that BLANK hides must be the peak without it, so that
+# the case shows the blanking at work
+def check_blanking(plan, frame, engine):
+    blank = engine.registers.blank
+    problems = []
+    for zone, zone_plan in enumerate(plan.zones):
+        if not zone_plan.near_rate or zone_plan.tof_ps is None:
+            continue
+        pairs = engine.readout[zone // 4][(zone % 4) * hm.PAIRS:(zone % 4 + 1) * hm.PAIRS]
+        unblanked = hm.peak_lane(pairs, 0).peak_bin
+        if unblanked >= blank:
+            problems.append(f"zone {zone}: without BLANK the peak is at bin {unblanked}, "
+                            f"not below BLANK {blank}")
+    if problems:
+        raise AssertionError(f"{plan.name} frame {frame}:\n  " + "\n  ".join(problems))
+
+
 def print_results(words):
     print("    zone valid edge amplitude  position  fine bin")
     for word in words:
@@ -116,6 +139,8 @@
         print(f"  frame {frame}: busiest sub-frame per lane {loads} of {plan.window} cycles")
         print_results(words)
         check_intent(plan, frame, engine, words)
+        if engine.registers.blank:
+            check_blanking(plan, frame, engine)
 
         hits.append(subframes)
         results.append(words)
@@ -181,6 +206,37 @@
     return CasePlan("vec_calibrated", 202, window, frames, tuple(config), tuple(zones), expect)
 
 
+def blanking_plan():
+    window = 128
+    frames = 2
+    blank = 24
+    offsets = {3: 700, 12: -400, 14: 250}
+
+    # set timing, threshold and BLANK
+    config = [(hm.ADDR_WINDOW, window), (hm.ADDR_GUARD, 8), (hm.ADDR_LATENCY, 16),
+              (hm.ADDR_THRESHOLD, 20), (hm.ADDR_BLANK, blank)]
+    config += [(hm.ADDR_OFFSET + 4 * zone, offset & 0xFFFF) for zone, offset in sorted(offsets.items())]
+
+    # a cover glass return in the first bins and a weaker far target
+    zones = []
+    for zone in range(12):
+        tofs = tuple(9000.0 + 1700.0 * zone + 2900.0 * f for f in range(frames))
+        zones.append(ZonePlan(tofs, 0.04, 0.01, 60.0, 250.0 + 15.0 * zone, 0.12))
+
+    # the return's tail across BLANK with nothing above it, no return, a target below BLANK
+    zones.append(ZonePlan(None, 0.0, 0.002, 60.0, 1312.0, 0.12))
+    zones.append(ZonePlan(None, 0.0, 0.002, 60.0, 1330.0, 0.12))
+    zones.append(ZonePlan((20500.0, 21100.0), 0.05, 0.01, 60.0))
+    zones.append(ZonePlan((600.0, 620.0), 0.1, 0.01, 60.0))
+
+    expect = {
+        12: {"valid": True, "edge": True, "position": 256 * blank - 400},
+        13: {"valid": True, "edge": True, "position": 256 * blank},
+        15: {"valid": False},
+    }
+    return CasePlan("vec_blanking", 303, window, frames, tuple(config), tuple(zones), expect)
+
+
 def check_cases(folder, names):
     failures = 0
     for name in names:
@@ -202,7 +258,7 @@
                         help="only re-read the existing cases and compare with the model")
     args = parser.parse_args()
 
-    plans = [targets_plan(), calibrated_plan()]
+    plans = [targets_plan(), calibrated_plan(), blanking_plan()]
     if not args.check:
         for plan in plans:
             print(f"generate {plan.name}: {plan.frames} frames, W {plan.window}, seed {plan.seed}")
diff -ruN a/model/hst_model.py b/model/hst_model.py
--- a/model/hst_model.py
+++ b/model/hst_model.py
@@ -52,6 +52,7 @@
 ADDR_THRESHOLD = 0x018
 ADDR_LATE_COUNT = 0x01C
 ADDR_HITS = 0x020
+ADDR_BLANK = 0x030
 ADDR_TAPS = 0x040
 ADDR_OFFSET = 0x080
 ADDR_GAIN = 0x0C0
@@ -62,6 +63,8 @@
 RESET_LATENCY = 32
 RESET_THRESHOLD = 64
 RESET_GAIN = 0x0100
+RESET_BLANK = 0
+BLANK_MAX = BINS - 1
 
 # pin word layout
 PIN_VALID_SHIFT = 36
@@ -282,18 +285,26 @@
     below: int
     above: int
     saturated: bool
+    on_blank: bool = False
 
 
-def peak_lane(pairs):
+def check_blank(blank):
+    if not 0 <= blank <= BLANK_MAX:
+        raise ValueError(f"BLANK {blank} outside 0 to {BLANK_MAX}")
+
+
+def peak_lane(pairs, blank=RESET_BLANK):
     if len(pairs) != PAIRS:
         raise ValueError(f"a zone has {PAIRS} pairs, got {len(pairs)}")
+    check_blank(blank)
     outputs = []
     total = 0
     peak = peak_bin = None
     saturated = False
     for pair in pairs:
         for value in (pair.data0, pair.data1):
-            if peak is None or value > peak:
+            # search only from BLANK up
+            if len(outputs) >= blank and (peak is None or value > peak):
                 peak, peak_bin = value, len(outputs)
             outputs.append(value)
             total += value
@@ -302,7 +313,8 @@
         raise OverflowError(f"zone sum {total} exceeds {SUM_BITS} bits")
     below = outputs[peak_bin - 1] if peak_bin > 0 else 0
     above = outputs[peak_bin + 1] if peak_bin < BINS - 1 else 0
-    return PeakSummary(total, peak, peak_bin, below, above, saturated)
+    on_blank = blank > 0 and peak_bin == blank
+    return PeakSummary(total, peak, peak_bin, below, above, saturated, on_blank)
 
 
 # fit unit
@@ -326,7 +338,10 @@
     if not fits_signed(above_ambient, FIT_BITS):
         raise OverflowError(f"peak above ambient {above_ambient} exceeds {FIT_BITS} bits")
     valid = above_ambient >= threshold
-    edge = summary.peak_bin in (0, BINS - 1)
+
+    # A peak on BLANK may have a larger blanked bin below it, so it is
+    # fitted as an edge, where the divisor is never formed
+    edge = summary.peak_bin in (0, BINS - 1) or summary.on_blank
 
     # interpolate the vertex, skipped at an edge
     divisor = quotient = fraction = 0
@@ -395,6 +410,7 @@
         self.taps = reset_taps(taps)
         self.offsets = [0] * ZONES
         self.gains = [RESET_GAIN] * ZONES
+        self.blank = RESET_BLANK
 
     def read(self, address):
         address &= 0xFFC
@@ -417,6 +433,8 @@
             return self.late_count
         if ADDR_HITS <= address < ADDR_HITS + 4 * LANES:
             return self.hits[(address - ADDR_HITS) >> 2]
+        if address == ADDR_BLANK:
+            return self.blank
         if ADDR_TAPS <= address < ADDR_TAPS + TAPS_MAX:
             first = address - ADDR_TAPS
             word = 0
@@ -455,6 +473,8 @@
         elif address == ADDR_LATE_COUNT:
             if strobe & 0xF:
                 self.late_count = 0
+        elif address == ADDR_BLANK:
+            self.blank = merged & BLANK_MAX
         elif ADDR_TAPS <= address < ADDR_TAPS + TAPS_MAX:
             first = address - ADDR_TAPS
             for b in range(4):
@@ -474,6 +494,7 @@
     taps: tuple
     offsets: tuple
     gains: tuple
+    blank: int
     frame: int
     dropped_zones: tuple
 
@@ -529,7 +550,7 @@
         # load the frame copy at readout start
         copy = FrameCopy(registers.threshold, tuple(registers.taps),
                          tuple(registers.offsets), tuple(registers.gains),
-                         registers.frame, tuple(self.dropped_zones))
+                         registers.blank, registers.frame, tuple(self.dropped_zones))
         registers.frame = (registers.frame + 1) % FRAME_MODULO
         self.timing = None
 
@@ -543,7 +564,7 @@
             self.readout.append(pairs)
             for zone in range(LOCAL_ZONES):
                 number = 4 * lane + zone
-                summary = peak_lane(pairs[zone * PAIRS:(zone + 1) * PAIRS])
+                summary = peak_lane(pairs[zone * PAIRS:(zone + 1) * PAIRS], copy.blank)
                 fit = fit_zone(summary, copy.threshold, copy.offsets[number], copy.gains[number])
                 fits[number] = (summary, fit)
                 results[number] = Result(number, fit.valid, summary.saturated,
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -14,7 +14,7 @@
 import r1_sweep
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
-CASE_NAMES = ("vec_targets", "vec_calibrated")
+CASE_NAMES = ("vec_targets", "vec_calibrated", "vec_blanking")
 
 
 def check(condition, message):
@@ -219,6 +219,133 @@
         check(fit.amplitude == want, f"A {above} gain {gain}: {fit.amplitude}, want {want}")
 
 
+def zone_pairs(values):
+    return [hm.ReadoutPair(0, m, values[2 * m], values[2 * m + 1], False) for m in range(hm.PAIRS)]
+
+
+def outputs_with(points, fill=0):
+    values = [fill] * hm.BINS
+    for fine, value in points.items():
+        values[fine] = value
+    return values
+
+
+def test_blank_peak():
+    # hide a strong near return behind BLANK
+    values = outputs_with({3: 400, 4: 900, 5: 420, 300: 50, 301: 80, 302: 30})
+    found = hm.peak_lane(zone_pairs(values))
+    check((found.peak, found.peak_bin, found.on_blank) == (900, 4, False), f"unblanked {found}")
+    found = hm.peak_lane(zone_pairs(values), 16)
+    check((found.peak, found.peak_bin, found.below, found.above, found.on_blank)
+          == (80, 301, 50, 30, False), f"blanked near return {found}")
+    fit = hm.fit_zone(found, 0, 0, 256)
+    check(not fit.edge and fit.position == 256 * 301 - 128 * 20 // 80, f"far fit {fit}")
+
+    # keep the first maximum, counted from BLANK
+    values = outputs_with({10: 70, 40: 70, 90: 70})
+    check(hm.peak_lane(zone_pairs(values), 11).peak_bin == 40, "first maximum above BLANK")
+    check(hm.peak_lane(zone_pairs(values), 10).on_blank, "maximum on BLANK")
+
+    # a dark zone peaks on BLANK
+    found = hm.peak_lane(zone_pairs(outputs_with({}, -3)), 77)
+    check((found.peak_bin, found.on_blank) == (77, True), f"dark zone {found}")
+
+    # D at, below and above zero on BLANK, and a true peak there
+    for below, peak, above in ((30, 10, 0), (20, 10, 0), (12, 10, 9), (11, 10, 2), (5, 10, 5)):
+        for blank in (1, 200, 510):
+            values = outputs_with({blank - 1: below, blank: peak, blank + 1: above})
+            found = hm.peak_lane(zone_pairs(values), blank)
+            check(found.peak_bin == blank and found.below == below and found.on_blank,
+                  f"BLANK {blank}: {found}")
+            fit = hm.fit_zone(found, 0, 100, 256)
+            check(fit.edge and fit.offset == 0 and fit.divisor == 0
+                  and fit.position == 256 * blank + 100, f"BLANK {blank}: {fit}")
+
+    # one bin above BLANK is fitted as usual, its lower neighbour unblanked
+    values = outputs_with({199: 50, 200: 8, 201: 10, 202: 3})
+    fit = hm.fit_zone(hm.peak_lane(zone_pairs(values), 200), 0, 0, 256)
+    check(not fit.edge and (fit.divisor, fit.quotient, fit.position) == (9, 71, 256 * 201 - 71),
+          f"above BLANK {fit}")
+
+    # BLANK 511 leaves one bin, an edge
+    values = outputs_with({100: 500, 510: 40, 511: 7})
+    found = hm.peak_lane(zone_pairs(values), 511)
+    fit = hm.fit_zone(found, 0, -20, 256)
+    check((found.peak_bin, found.below, found.above, found.on_blank) == (511, 40, 0, True)
+          and fit.edge and fit.position == 511 * 256 - 20, f"BLANK 511 {fit}")
+    try:
+        hm.peak_lane(zone_pairs(values), 512)
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("BLANK 512 must be refused")
+
+
+def test_blank_zero_unchanged():
+    rng = random.Random(16)
+    for _ in range(200):
+        values = [rng.choice((-40, 0, 3, 3, 17, 250, rng.randint(-9, 900))) for _ in range(hm.BINS)]
+        found = hm.peak_lane(zone_pairs(values), 0)
+        first = values.index(max(values))
+        check((found.peak_bin, found.total, found.on_blank) == (first, sum(values), False),
+              f"BLANK 0 peak {found.peak_bin}, first maximum {first}")
+        check(hm.fit_zone(found, 0, 0, 256).edge == (first in (0, hm.BINS - 1)), "BLANK 0 edge")
+
+
+def test_blank_ambient():
+    values = outputs_with({2: 5000, 3: 9000, 4: 5000, 250: 700})
+    total = sum(values)
+    for blank in (0, 8, 511):
+        found = hm.peak_lane(zone_pairs(values), blank)
+        check(found.total == total, f"BLANK {blank}: sum {found.total}, every bin {total}")
+    fit = hm.fit_zone(hm.peak_lane(zone_pairs(values), 8), 0, 0, 256)
+    check((fit.ambient, fit.amplitude) == (total >> 9, 700 - (total >> 9)), f"ambient {fit}")
+
+
+def test_blank_register():
+    registers = hm.Registers()
+    check(registers.read(hm.ADDR_BLANK) == 0, "BLANK resets to 0")
+    registers.write(hm.ADDR_BLANK, 0xFFFFFFFF)
+    check(registers.read(hm.ADDR_BLANK) == 0x1FF, f"BLANK {registers.read(hm.ADDR_BLANK):#x}")
+    registers.write(hm.ADDR_BLANK + 3, 0x00000012, 0x1)
+    check(registers.blank == 0x112, f"BLANK low byte {registers.blank:#x}")
+    registers.write(hm.ADDR_BLANK, 0x0000FE00, 0x2)
+    check(registers.blank == 0x012, f"BLANK bit 8 {registers.blank:#x}")
+    registers.write(hm.ADDR_BLANK, 0xFFFF0000, 0xC)
+    check(registers.blank == 0x012, "BLANK upper bytes")
+
+
+def near_and_far_pins():
+    near = hm.pack_pins([(2, 1), None, None, None])
+    far = hm.pack_pins([(2, 60), None, None, None])
+    return [(cycle, near if cycle % 3 else far) for cycle in range(12)]
+
+
+def zone_result(words, zone):
+    return next(result for result in map(hm.Result.unpack, words) if result.zone == zone)
+
+
+def test_blank_frame_copy():
+    engine = hm.Engine()
+    engine.write(hm.ADDR_WINDOW, 16)
+    pins = near_and_far_pins()
+    near = zone_result(engine.run_frame(pins), 2)
+    check(not near.edge and near.position // 256 in range(4, 8), f"near return at BLANK 0 {near}")
+
+    # a write in acquisition reaches this frame's readout
+    engine.begin_frame()
+    engine.write(hm.ADDR_BLANK, 40)
+    engine.acquire(pins)
+    far = zone_result(engine.end_frame(), 2)
+    check(not far.edge and far.position // 256 in range(240, 244), f"far target {far}")
+
+    # a write after readout start waits for the next frame
+    engine.write(hm.ADDR_BLANK, 0)
+    check(engine.fits[2][0].peak_bin == 243, f"copy of frame 1 {engine.fits[2][0]}")
+    again = zone_result(engine.run_frame(pins), 2)
+    check(again.position == near.position and again.frame == 2, f"BLANK 0 again {again}")
+
+
 def test_result_word():
     result = hm.Result(13, True, False, True, False, 0xBEEF, 63, 0x2ABCD)
     word = result.pack()
diff -ruN a/tb/hst_tb_model.sv b/tb/hst_tb_model.sv
--- a/tb/hst_tb_model.sv
+++ b/tb/hst_tb_model.sv
@@ -8,6 +8,7 @@
   localparam int FINE_BINS = 512;
   localparam int COUNT_MAX = 65535;
   localparam int POSITION_MAX = 262143;
+  localparam int BLANK_MAX = 511;
   localparam int TAP_SLOTS = 12;
   localparam longint AMPLITUDE_CAP = (longint'(1) << 24) - 1;
 
@@ -21,6 +22,7 @@
   localparam logic [11:0] ADDR_THRESHOLD  = 12'h018;
   localparam logic [11:0] ADDR_LATE_COUNT = 12'h01C;
   localparam logic [11:0] ADDR_HITS       = 12'h020;
+  localparam logic [11:0] ADDR_BLANK      = 12'h030;
   localparam logic [11:0] ADDR_TAPS       = 12'h040;
   localparam logic [11:0] ADDR_OFFSET     = 12'h080;
   localparam logic [11:0] ADDR_GAIN       = 12'h0C0;
@@ -41,12 +43,14 @@
   class hst_readout_config;
     logic signed [7:0] taps [TAP_SLOTS];
     int unsigned threshold;
+    int unsigned blank;
     logic signed [15:0] offsets [ZONES];
     logic [15:0] gains [ZONES];
 
     function new();
       for (int i = 0; i < TAP_SLOTS; i++) taps[i] = tap_reset(i);
       threshold = 64;
+      blank = 0;
       for (int z = 0; z < ZONES; z++) begin
         offsets[z] = 0;
         gains[z] = 16'h0100;
@@ -57,6 +61,7 @@
       copy = new();
       copy.taps = taps;
       copy.threshold = threshold;
+      copy.blank = blank;
       copy.offsets = offsets;
       copy.gains = gains;
     endfunction
@@ -102,7 +107,7 @@
 
     static function bit readout_register(logic [11:0] addr);
       logic [11:0] word = {addr[11:2], 2'b00};
-      return word == ADDR_THRESHOLD || (word >= ADDR_TAPS && word < ADDR_TAPS + 12)
+      return word == ADDR_THRESHOLD || word == ADDR_BLANK || (word >= ADDR_TAPS && word < ADDR_TAPS + 12)
              || (word >= ADDR_OFFSET && word < ADDR_GAIN + 64);
     endfunction
 
@@ -131,6 +136,7 @@
         ADDR_GUARD: if (strb[0]) guard = (data[5:0] > 32) ? 32 : data[5:0];
         ADDR_LATENCY: if (strb[0]) latency = data[5:0];
         ADDR_THRESHOLD: cfg.threshold = merge(cfg.threshold, data, strb) & 32'hFF_FFFF;
+        ADDR_BLANK: cfg.blank = merge(cfg.blank, data, strb) & BLANK_MAX;
         ADDR_LATE_COUNT: if (strb != 0) begin
           late_count = 0;
           late_unsure = 0;
@@ -163,6 +169,7 @@
         ADDR_GUARD: value = guard;
         ADDR_LATENCY: value = latency;
         ADDR_THRESHOLD: value = cfg.threshold;
+        ADDR_BLANK: value = cfg.blank;
         ADDR_STATUS, ADDR_LATE_COUNT: known = 0;
         default: begin
           if (word >= ADDR_HITS && word < ADDR_HITS + 16) known = 0;
@@ -187,7 +194,7 @@
     longint sum;
     longint y0, y_minus, y_plus;
     int k;
-    bit valid, at_edge, saturated;
+    bit valid, at_edge, on_blank, saturated;
     longint amplitude, position;
 
     function void run(const ref int counts [FINE_BINS], hst_readout_config cfg, int zone);
@@ -206,25 +213,26 @@
         end
       end
 
-      // peak lane
+      // peak lane, searching from BLANK up
       sum = 0;
-      k = 0;
-      y0 = y[0];
+      k = cfg.blank;
+      y0 = y[cfg.blank];
       for (int n = 0; n < FINE_BINS; n++) begin
         sum += y[n];
-        if (y[n] > y0) begin
+        if (n >= cfg.blank && y[n] > y0) begin
           y0 = y[n];
           k = n;
         end
       end
       y_minus = (k > 0) ? y[k - 1] : 0;
       y_plus = (k < FINE_BINS - 1) ? y[k + 1] : 0;
+      on_blank = cfg.blank > 0 && k == cfg.blank;
 
       // fit
       ambient = sum >>> 9;
       peak_excess = y0 - ambient;
       valid = peak_excess >= longint'(cfg.threshold);
-      at_edge = (k == 0) || (k == FINE_BINS - 1);
+      at_edge = (k == 0) || (k == FINE_BINS - 1) || on_blank;
       offset = 0;
       if (!at_edge) begin
         depth = 2 * y0 - y_minus - y_plus;
diff -ruN a/tb/hst_top_tb.sv b/tb/hst_top_tb.sv
--- a/tb/hst_top_tb.sv
+++ b/tb/hst_top_tb.sv
@@ -1667,14 +1667,15 @@
 
   // Word addresses that hold a register
   function automatic bit mapped_word(int word);
-    return word < 'h0C || (word >= 'h10 && word < 'h13) || (word >= 'h20 && word < 'h40);
+    return word < 'h0C || word == int'(ADDR_BLANK >> 2) || (word >= 'h10 && word < 'h13)
+           || (word >= 'h20 && word < 'h40);
   endfunction
 
   // Reset values, access rules and counters
   task automatic test_registers();
     logic [31:0] value, expected;
     logic [11:0] rw [$];
-    logic [11:0] unmapped [$] = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h04C, 12'h050, 12'h07C, 12'h100,
+    logic [11:0] unmapped [$] = '{12'h034, 12'h038, 12'h03C, 12'h04C, 12'h050, 12'h07C, 12'h100,
                                   12'h10C, 12'h1C0, 12'h200, 12'h40C, 12'h80C, 12'hFFC};
     logic [11:0] byte_aliases [] = '{12'h00D, 12'h00E, 12'h00F, 12'h0C7};
     int guards [] = '{63, 33, 32, 31, 0, 5};
@@ -1723,6 +1724,21 @@
       read_check(rw[i]);
     end
 
+    // BLANK keeps bits 8:0, then goes back to 0 for the frames below
+    $display("[%0d] registers: BLANK", now);
+    write_reg(ADDR_BLANK, 32'hFFFF_FFFF);
+    read_check(ADDR_BLANK);
+    write_reg(ADDR_BLANK, 32'h0000_0012, 4'b0001);
+    read_check(ADDR_BLANK);
+    write_reg(ADDR_BLANK, 32'h0000_00FF, 4'b0010);
+    read_check(ADDR_BLANK);
+    write_reg(ADDR_BLANK, 32'hFFFF_FEFF, 4'b1101);
+    read_check(ADDR_BLANK);
+    write_reg(ADDR_BLANK, 32'h0000_0100, 4'b0010);
+    read_check(ADDR_BLANK);
+    write_reg(ADDR_BLANK, 32'h0);
+    read_check(ADDR_BLANK);
+
     // read-only, unmapped and alias addresses
     $display("[%0d] registers: read-only and unmapped", now);
     write_reg(ADDR_WINDOW, 32'h0000_1234);
@@ -1890,6 +1906,391 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Near-field blanking
+  // ------------------------------------------------------------------
+
+  localparam int BLANK_WINDOW = 160;
+  localparam int NEAR_BLANK = 16;
+
+  string blank_part;
+  int blank_errors_at;
+  int blank_used [4][4];
+
+  task automatic blank_begin(string part);
+    blank_part = part;
+    blank_errors_at = errors;
+    $display("[%0d] blank: %s", now, part);
+  endtask
+
+  task automatic blank_end();
+    if (errors == blank_errors_at) $display("[%0d] blank: %s pass", now, blank_part);
+    else $display("[%0d] blank: %s FAIL, %0d errors", now, blank_part, errors - blank_errors_at);
+  endtask
+
+  function automatic hst_script blank_script();
+    hst_script s = new();
+    foreach (blank_used[p, k]) blank_used[p][k] = 0;
+    return s;
+  endfunction
+
+  // Put count hits of one zone on one fine bin, each in a cycle of its own
+  task automatic put_counts(hst_script s, int zone, int fine, int count);
+    int lane = zone / 4;
+    int p = 3 - fine % 4;
+    if (fine < 0 || fine >= FINE_BINS) begin
+      fail($sformatf("bench stimulus: fine bin %0d", fine));
+      return;
+    end
+    repeat (count) begin
+      if (blank_used[p][lane] >= BLANK_WINDOW) begin
+        fail($sformatf("bench stimulus: lane %0d has no cycle left in sub-frame %0d", lane, p));
+        return;
+      end
+      s.put(p, blank_used[p][lane], lane, zone % 4, fine / 4);
+      blank_used[p][lane]++;
+    end
+  endtask
+
+  // Word of one zone in the last frame reported
+  function automatic logic [47:0] reported(int zone);
+    logic [47:0] word = 'x;
+    for (int i = words_seen.size() - ZONES; i < words_seen.size(); i++)
+      if (i >= 0 && words_seen[i][47:44] == 4'(zone)) word = words_seen[i];
+    return word;
+  endfunction
+
+  // Peak of one zone where the stimulus put it, with OFFSET at 0
+  task automatic expect_peak(int zone, int fine, bit as_edge);
+    logic [47:0] word = reported(zone);
+    int position = int'(word[17:0]);
+    bit close = position >= 256 * fine - 128 && position <= 256 * fine + 128;
+    if (word[40] !== as_edge || (as_edge && position != 256 * fine) || !close)
+      fail($sformatf("zone %0d: %s, expected its peak %s fine bin %0d", zone, word_text(word),
+                     as_edge ? "as an edge at" : "near", fine));
+  endtask
+
+  // Reset taps, or a single centre tap of the given height
+  task automatic set_taps(bit impulse, int height = 1);
+    for (int w = 0; w < 3; w++) begin
+      logic [31:0] word = '0;
+      for (int b = 0; b < 4; b++)
+        word[8 * b +: 8] = !impulse ? tap_reset(4 * w + b) : (4 * w + b == (TAPS - 1) / 2) ? 8'(height) : 8'd0;
+      write_reg(ADDR_TAPS + 12'(4 * w), word);
+    end
+  endtask
+
+  // A cover glass return around bin 3 to 5 of every zone, and a weaker
+  // target from bin 40 on that it outshines while BLANK is 0
+  function automatic int near_bin(int zone);
+    return 3 + zone % 3;
+  endfunction
+
+  function automatic int far_bin(int zone);
+    return 40 + 29 * zone;
+  endfunction
+
+  task automatic near_far_script(output hst_script s);
+    s = blank_script();
+    for (int z = 0; z < ZONES; z++) begin
+      put_counts(s, z, near_bin(z) - 1, 12);
+      put_counts(s, z, near_bin(z), 24);
+      put_counts(s, z, near_bin(z) + 1, 12);
+      put_counts(s, z, far_bin(z), 16);
+      put_counts(s, z, far_bin(z) + 1, 10);
+    end
+  endtask
+
+  task automatic expect_near_far(bit far);
+    for (int z = 0; z < ZONES; z++) expect_peak(z, far ? far_bin(z) : near_bin(z), 0);
+  endtask
+
+  // One frame of the near and far script, checked against where its peaks must lie
+  task automatic near_far_frame(bit far);
+    hst_script s;
+    near_far_script(s);
+    one_frame(s);
+    expect_near_far(far);
+  endtask
+
+  // Outputs around BLANK = b, with the impulse taps, where the peak of
+  // most zones lands on b beside a larger blanked output
+  task automatic on_blank_frame(int b);
+    hst_script s = blank_script();
+    int peaks [ZONES];
+    bit edges [ZONES];
+    foreach (peaks[z]) begin
+      peaks[z] = b;
+      edges[z] = 1;
+    end
+
+    // D below, at and above zero, and a true peak on BLANK
+    put_counts(s, 0, b - 1, 30);
+    put_counts(s, 0, b, 10);
+    put_counts(s, 1, b - 1, 20);
+    put_counts(s, 1, b, 10);
+    put_counts(s, 2, b - 1, 12);
+    put_counts(s, 2, b, 10);
+    put_counts(s, 2, b + 1, 9);
+    put_counts(s, 3, b - 1, 11);
+    put_counts(s, 3, b, 10);
+    put_counts(s, 3, b + 1, 2);
+    put_counts(s, 4, b - 1, 5);
+    put_counts(s, 4, b, 10);
+    put_counts(s, 4, b + 1, 5);
+
+    // one bin above BLANK, fitted with the output on BLANK as its neighbour
+    put_counts(s, 5, b - 1, 50);
+    put_counts(s, 5, b, 8);
+    put_counts(s, 5, b + 1, 10);
+    put_counts(s, 5, b + 2, 3);
+    peaks[5] = b + 1;
+    edges[5] = 0;
+
+    // ties keep the first maximum from BLANK up
+    put_counts(s, 6, b, 9);
+    put_counts(s, 6, b + 40, 9);
+    put_counts(s, 7, b, 5);
+    put_counts(s, 7, b + 2, 2);
+    put_counts(s, 7, b + 3, 9);
+    put_counts(s, 7, b + 4, 1);
+    peaks[7] = b + 3;
+    edges[7] = 0;
+
+    // nothing from BLANK up, or only a little
+    put_counts(s, 8, b - 1, 25);
+    if (b > 30) put_counts(s, 8, b - 30, 25);
+    put_counts(s, 9, 0, 40);
+    put_counts(s, 9, b - 1, 3);
+    put_counts(s, 9, b, 1);
+
+    // the top edge above a peak on BLANK
+    put_counts(s, 10, 511, 6);
+    put_counts(s, 10, b, 5);
+    put_counts(s, 10, b - 1, 20);
+    peaks[10] = 511;
+
+    // equal outputs on and above BLANK, and the largest offset one bin up
+    put_counts(s, 11, b - 1, 30);
+    put_counts(s, 11, b, 20);
+    put_counts(s, 11, b + 1, 20);
+    put_counts(s, 12, b - 1, 60);
+    put_counts(s, 12, b, 3);
+    put_counts(s, 12, b + 1, 7);
+    put_counts(s, 12, b + 2, 7);
+    peaks[12] = b + 1;
+    edges[12] = 0;
+
+    // a peak on BLANK with an empty bin below, a dark zone and a falling ramp
+    if (b > 1) put_counts(s, 13, b - 2, 60);
+    put_counts(s, 13, b, 4);
+    put_counts(s, 13, b + 1, 2);
+    for (int i = 0; i < 5; i++) put_counts(s, 15, b - 1 + i, 25 - i);
+
+    write_reg(ADDR_BLANK, b);
+    one_frame(s);
+    for (int z = 0; z < ZONES; z++) expect_peak(z, peaks[z], edges[z]);
+  endtask
+
+  // Every zone peaks on bin 511. Where it is empty, the tall centre tap
+  // lifts the ambient above the peak, so the amplitude is 0.
+  task automatic blank_511_frame();
+    hst_script s = blank_script();
+    for (int z = 0; z < ZONES; z++) begin
+      put_counts(s, z, 511, 3 * (z % 4));
+      put_counts(s, z, 510, 30);
+      put_counts(s, z, 100 + 20 * z, 40);
+    end
+    set_taps(1, 127);
+    write_reg(ADDR_BLANK, 511);
+    one_frame(s);
+    for (int z = 0; z < ZONES; z++) begin
+      expect_peak(z, 511, 1);
+      if (z % 4 == 0 && reported(z)[39:24] !== 16'd0)
+        fail($sformatf("zone %0d: amplitude %0d with the ambient above the peak", z, reported(z)[39:24]));
+    end
+  endtask
+
+  task automatic blank_random_write();
+    int value;
+    case ($urandom_range(5))
+      0: value = 0;
+      1: value = 1;
+      2: value = 511;
+      3: value = $urandom_range(2, 16);
+      default: value = $urandom_range(0, 511);
+    endcase
+    write_reg(ADDR_BLANK, value | ($urandom_range(1) << $urandom_range(9, 31)), 4'($urandom_range(1, 15)));
+  endtask
+
+  // Core reset in a frame after BLANK was written; the register and the
+  // next frame must be back at BLANK 0
+  task automatic blank_reset(bit in_readout);
+    logic [31:0] value;
+    hst_script s;
+    write_reg(ADDR_BLANK, NEAR_BLANK);
+    near_far_script(s);
+    scripts.push_back(s);
+    write_reg(ADDR_CTRL, 32'h2);
+    if (in_readout) begin
+      wait_read(frames_read + 1);
+      cycles(300);
+    end else begin
+      wait (phase == 1);
+      cycles(10);
+    end
+    #(1.9) core_rst_n = 1'b0;
+    cycles(3);
+    @(posedge pclk);
+    #(PCLK_PERIOD / 2.0 - 1.0) core_rst_n = 1'b1;
+    after_core_reset();
+    read_reg(ADDR_BLANK, value);
+    if (value !== 32'h0) fail($sformatf("BLANK reads %0d after a core reset", value));
+    set_timing(BLANK_WINDOW, 4, 8);
+    near_far_frame(0);
+  endtask
+
+  task automatic test_blank();
+    hst_script s;
+    int first_started, first_done;
+    int racing_leads [] = '{14, 11, 8, 6, 4, 2};
+    watchdog_limit = 200000;
+    set_timing(BLANK_WINDOW, 4, 8);
+
+    // BLANK 0 reports the near return, as release 1.3 does, and BLANK hides it
+    blank_begin("near return");
+    near_far_frame(0);
+    write_reg(ADDR_BLANK, NEAR_BLANK);
+    read_check(ADDR_BLANK);
+    near_far_frame(1);
+    write_reg(ADDR_BLANK, 0);
+    near_far_frame(0);
+    blank_end();
+
+    // peaks on BLANK beside larger blanked outputs, the outputs equal to the counts
+    blank_begin("peak on BLANK");
+    write_reg(ADDR_THRESHOLD, 1);
+    set_taps(1);
+    on_blank_frame(200);
+    on_blank_frame(1);
+    blank_end();
+
+    blank_begin("BLANK 511");
+    blank_511_frame();
+    blank_end();
+
+    // writes in acquisition, in readout and in the last fits
+    blank_begin("write during a frame");
+    set_taps(0);
+    write_reg(ADDR_THRESHOLD, 64);
+    write_reg(ADDR_BLANK, 0);
+    near_far_script(s);
+    scripts.push_back(s);
+    write_reg(ADDR_CTRL, 32'h2);
+    wait (phase == 1);
+    write_reg(ADDR_BLANK, NEAR_BLANK);
+    wait_done(frames_done + 1);
+    expect_near_far(1);
+    $display("[%0d] blank: BLANK written in acquisition counts for the same frame", now);
+
+    near_far_script(s);
+    scripts.push_back(s);
+    write_reg(ADDR_CTRL, 32'h2);
+    wait_read(frames_read + 1);
+    cycles(40);
+    write_reg(ADDR_BLANK, 0);
+    wait_done(frames_done + 1);
+    expect_near_far(1);
+    $display("[%0d] blank: BLANK written in readout waits for the next frame", now);
+
+    near_far_script(s);
+    scripts.push_back(s);
+    write_reg(ADDR_CTRL, 32'h2);
+    while (!(read_out.size() > 0 && read_out[0].received >= 13)) @(posedge clk_core);
+    write_reg(ADDR_BLANK, NEAR_BLANK);
+    wait_done(frames_done + 1);
+    expect_near_far(0);
+    near_far_frame(1);
+    $display("[%0d] blank: BLANK written in the last fits waits for the next frame", now);
+
+    // across the readout start every zone takes the old value or every zone the new
+    foreach (racing_leads[point]) begin
+      int lead = racing_leads[point];
+      int next = (regs.cfg.blank == 0) ? NEAR_BLANK : 0;
+      longint readout_at;
+      hst_frame f;
+      hst_script s;
+      string taken;
+      wait_idle();
+      near_far_script(s);
+    scripts.push_back(s);
+      write_reg(ADDR_CTRL, 32'h2);
+      while (acquiring == null) @(posedge clk_core);
+      readout_at = acquiring.start[0] + 3 * (BLANK_WINDOW + 8) + BLANK_WINDOW + 4 + 10;
+      racing_frame = acquiring.number;
+      racing_before = regs.cfg.copy();
+      racing_after = regs.cfg.copy();
+      racing_after.blank = next;
+      while (now < readout_at - lead) @(posedge clk_core);
+      write_reg(ADDR_BLANK, next);
+      wait_done(frames_done + 1);
+      f = finished[finished.size() - 1];
+      taken = (f.choice == 1) ? "new" : (f.choice == 0) ? "old" : "either";
+      $display("[%0d] blank: BLANK %0d written %0d cycles ahead of the readout start of frame %0d, which took the %s value",
+               now, next, lead, f.number, taken);
+      racing_frame = -1;
+    end
+    near_far_frame(regs.cfg.blank != 0);
+    blank_end();
+
+    blank_begin("reset in a frame");
+    blank_reset(0);
+    blank_reset(1);
+    blank_end();
+
+    // random BLANK at every stage of short frames with random settings and targets at the edges
+    blank_begin("random");
+    set_timing(5, 8, 24);
+    random_readout_config(1);
+    traffic_rate = 100;
+    traffic_retarget = 1;
+    traffic_edges = 1;
+    traffic_on = 1;
+    first_started = frames_started;
+    first_done = frames_done;
+    write_reg(ADDR_CTRL, 32'h1);
+    for (int n = 0; n < 6; n++) begin
+      wait_started(first_started + n + 1);
+      blank_random_write();
+      if (n == 5) write_reg(ADDR_CTRL, 32'h0);
+      wait_read(first_started + n + 1);
+      cycles(40);
+      blank_random_write();
+      while (frames_done <= first_done + n
+             && !(read_out.size() > 0 && read_out[0].number == first_started + n && read_out[0].received >= 13))
+        @(posedge clk_core);
+      if (n < 5) blank_random_write();
+    end
+    wait_done(first_done + 6);
+    quiet();
+    cycles(1500);
+    if (frames_started != first_started + 6)
+      fail($sformatf("%0d frames ran, expected %0d", frames_started - first_started, 6));
+    check_late_count();
+    check_status_idle();
+    traffic_edges = 0;
+    blank_end();
+
+    // the model's case, which also checks the bench model against the file
+    blank_begin("vector case");
+    begin
+      string root;
+      if (!$value$plusargs("vector_root=%s", root)) root = "tests/cases";
+      run_case(root, "vec_blanking");
+    end
+    blank_end();
+  endtask
+
+  // ------------------------------------------------------------------
   // Capture mode reset: test_mode bypasses both reset synchronizers, and
   // the resets change only while both clocks stand still
   // ------------------------------------------------------------------
@@ -2063,7 +2464,7 @@
     $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);
 
     if (!(test_name inside {"workload", "vectors", "r1_sweep", "forward", "guard", "config", "stall", "core_reset",
-                            "apb_reset", "registers", "capture_reset"})) begin
+                            "apb_reset", "registers", "capture_reset", "blank"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2160,5 +2561,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "blank") begin
+      test_blank();
+      finish_run();
+    end
+  end
 
 endmodule
diff -ruN a/tests/cases/vec_blanking/config.hex b/tests/cases/vec_blanking/config.hex
--- a/tests/cases/vec_blanking/config.hex
+++ b/tests/cases/vec_blanking/config.hex
@@ -0,0 +1,8 @@
+00c00000080
+01000000008
+01400000010
+01800000014
+03000000018
+08c000002bc
+0b00000fe70
+0b8000000fa
diff -ruN a/tests/cases/vec_blanking/hits.hex b/tests/cases/vec_blanking/hits.hex
--- a/tests/cases/vec_blanking/hits.hex
+++ b/tests/cases/vec_blanking/hits.hex
@@ -0,0 +1,1024 @@
+a480a02600
+b0e0a00081
+30300000b8
+9400a00024
+1030000001
+d010a0402a
+5230004001
+7130004001
+bc6ba02301
+4300004000
+1030000038
+f140b84080
+7320004231
+d530b84001
+7380008081
+72a0008081
+30d0000080
+73c0008080
+722019c081
+c600b9c000
+9400800000
+f100a04081
+600016c800
+2000001f80
+5110004001
+b4f0a00088
+73100040aa
+73701b8080
+bc08400080
+c300804000
+5020168001
+3050000081
+72e01a2980
+f5c0a04080
+3020001f31
+1010000000
+6280006600
+d91a40402a
+73a00600b1
+fd405840c5
+1010000001
+dd30404001
+980a400001
+1010000001
+3090000081
+cd00404000
+bc504000aa
+9c00400001
+3080002600
+bc80400080
+8000a00000
+f7d0804081
+e240a04080
+101000002b
+f070a04081
+30b00000b8
+7210004001
+fbba5ba638
+5220004000
+fcbda04081
+eb4a3bc080
+d210804001
+9020a00031
+73c0004081
+e640a04080
+71601840b1
+73701be2b8
+f4c0a06981
+3080000081
+1000000000
+73c01ba980
+4000168000
+df305bc001
+5010004000
+ef805b8080
+1030000001
+f7c0bb8081
+d600ba0023
+101000002a
+1020000000
+c100b84000
+7180007480
+1000000000
+20c0000080
+bc40402280
+1030000038
+f3b0a04038
+5310004001
+5200004000
+f100a04081
+6000005f00
+fcf0404081
+f050804001
+5300008001
+f730a040b8
+f6a0a04089
+73a00040b1
+70b0168081
+1030000000
+3080002601
+4100004000
+de10404001
+d330a04001
+30600000b1
+420019c000
+9430a00001
+4000004000
+5300004023
+d82a404001
+2040002300
+0000000000
+f130a10801
+d700a04001
+5310004001
+62c0004080
+4100184000
+6200004000
+9c30400038
+73a0004080
+73e0004080
+7130182480
+5020004001
+7390006600
+b850200081
+4000168000
+30f00000b8
+2000001f80
+3000000081
+7090168081
+6180004080
+4200004000
+51000bc001
+511018402b
+5230004038
+a400a00080
+3070000081
+f130b86681
+6180004080
+f180a04081
+e440804080
+0000000000
+fc70404001
+72401a2366
+f7c0a06981
+5320004001
+7040004101
+a080a00080
+63c000a980
+1030000001
+b020a000b2
+e002168100
+2040000080
+1010000001
+b430a000b8
+bc606000b1
+9c20400031
+c200a08000
+30b0000081
+f3f0a06981
+5100004001
+f210a05f81
+53001b8001
+d610a04001
+3010000080
+70a0004101
+1030000044
+e2c0d80080
+9c10400001
+72301a0081
+e780a04080
+5230000001
+b4b0a00901
+e0c0a05d00
+70401680ca
+f740bbe301
+c100a04000
+bcf0400081
+5320004001
+6080168080
+7000005f81
+b440a00081
+ffc04040a3
+73d0004081
+6040004080
+0000000000
+e300a08080
+e680a06600
+f5f0b84080
+f150a080ab
+5320004031
+2000000080
+3060002301
+72001a0081
+3080000124
+5110004001
+72e0008081
+de005a0001
+ec80568480
+5010004000
+70d0168081
+1000000001
+71d0184081
+6180186680
+7280185601
+e380a08080
+f520a05f81
+61c0186a00
+2040000080
+3090002601
+a88be00080
+3080000081
+fc90404081
+c90a404000
+8000a00000
+ac0b000080
+880a400000
+0000000000
+4000004000
+7250008081
+8000a00000
+e540b86300
+6180004080
+ce00408000
+70c0168081
+f6b0a07f81
+f520a040b2
+4000004000
+fee0404081
+6040008080
+6140060080
+b0e0a00081
+cf005b8000
+f100b840a4
+61c0004100
+71300040b8
+ffa06066b1
+f3a0a040b1
+d320a08001
+73c01bea01
+3060000fc4
+6300004080
+72b0007101
+b070a00081
+0000000000
+b0b0a00081
+7180004081
+6000008080
+6180004080
+f560b80081
+9c10400001
+5330004001
+4000004000
+624019c080
+63c01b8080
+5020168031
+f6f0ba0081
+30400000a6
+101000002b
+7240004081
+b410a00081
+a88a400080
+5000004001
+5110004001
+2080000080
+a88a400080
+7090008101
+f200a09fa4
+ce00408000
+72601a0164
+d335008039
+6300009f80
+4000008000
+30b0001201
+5330008047
+7100009f81
+600016c080
+60c0004100
+1030000002
+73c0008081
+1020000001
+ffc1e040d3
+1000000001
+61c01ca300
+6380008080
+634000a300
+30e0000081
+71a0184081
+20c0002a00
+63401be300
+7150008081
+f740c04081
+2000000100
+f2c0ba0081
+5210008001
+2040002300
+d320bbc031
+7120188081
+4100004000
+2000000080
+718000a6a4
+edc0406980
+6080008080
+d200a04001
+dd20584031
+f3e0a08081
+f0d0b68081
+9400c00024
+71800080a4
+6000008080
+5200004001
+3020001f81
+6100008100
+880a400000
+5200008001
+e2c0a08100
+c500a04000
+3090000101
+20c0000080
+ffe040aa01
+5320008001
+6240008080
+cf005bc000
+6300008080
+feb0604081
+3010000081
+5310008001
+30800026df
+f4b0a04142
+708000a6a4
+0000000000
+8c00400000
+73401da33b
+a480a02680
+1030000039
+f530c08081
+30b00000b8
+7340006301
+2000000080
+72e0008081
+5010008001
+62401a0080
+b430a00081
+cc00408000
+ef4060a300
+e080d6a680
+61c0004100
+6080008080
+6100008080
+6240008080
+e200a05f80
+523019c039
+1030000039
+9000c00001
+42001a0000
+f670c080b8
+e0c0a08100
+7050168081
+f170d84081
+3030000138
+ac86000100
+9430a00001
+6380004080
+e6c0a04080
+400016c000
+1010000001
+6100008080
+f670a7a201
+f310bbc081
+70b0006c81
+7080004101
+fc20608281
+d130b84038
+0000000000
+73d0008081
+3080000081
+30b0000138
+70300040c1
+f9ca408101
+63c0008080
+efc0408080
+e2c0a04100
+d000b6c001
+1000000001
+72c0004081
+b0c0c00101
+e080b0c080
+f040b68101
+7010009f81
+7240008081
+72301a0d82
+5130008001
+9410c00001
+ac80600880
+73901bc101
+4200008000
+42001a0000
+72a0008132
+e680a08100
+a80a601f80
+e0c0d6c100
+cf00608000
+7370004a81
+7130008082
+8c00600000
+9400c00001
+1020000001
+0000000000
+5010004001
+fb2a5bdf81
+1000000024
+62c01a0100
+43001bc000
+b090a026ab
+30c0000101
+4000008000
+f530a080b9
+618000b680
+72b0008081
+7380008101
+4100184000
+53301bc039
+d100a08001
+3030000081
+7290008101
+6200008080
+70a0009c02
+b490c00102
+6040006300
+981a400001
+53300e0001
+7340008081
+c500d84000
+70b0008081
+d220c08001
+bc16400101
+fe3040ab18
+e3c0c04100
+1010000001
+f6f0a08081
+a440c00080
+6300008100
+6380008100
+5110008001
+608000a680
+9430c00001
+a480c02680
+6080008080
+5220008002
+62c0008100
+6340008080
+ec80608080
+f030a09702
+f340dbc101
+7220008101
+9c00600001
+b080c00101
+a8ca602a00
+fd7060a339
+fdc06080a5
+30f000011a
+dc30608001
+f020a08101
+53201bc032
+e2c0ba4100
+e1c0c0aa00
+2000000100
+30d0002a01
+5310008002
+101000002b
+fd50608081
+6080004080
+1000000024
+f230c08101
+d320c08001
+7190006701
+5100004024
+62401a4080
+608000a680
+72a00080b2
+e500c0a000
+61000c6580
+1030000039
+52201a0001
+2000000080
+9430a00002
+3030000082
+a4c0c00100
+6340008100
+7140008101
+9430a00002
+6140068100
+6140008100
+7280008101
+c000c08000
+5300008002
+3030000143
+b060c00081
+1020000001
+5000008001
+30d0000102
+d110d88001
+b080c00081
+8400c00000
+e300a08080
+e94a40a380
+70e0008132
+6100008080
+63c0008080
+52301a0002
+30e0000101
+701016812b
+727000ab82
+6140008080
+a403600080
+7150008001
+e2c0a06f80
+ec8059ac00
+ec80404080
+8400800000
+7090000080
+f520bb0081
+e540b30080
+5110004035
+c400994000
+61001b0080
+a040a00080
+1020000001
+d010a04036
+7220006500
+51201b0001
+7180004001
+7120004080
+d120bb0001
+43001e8000
+4000004000
+d500a04001
+9420a0003d
+103000001e
+30100000b6
+7370004081
+0000000000
+7050004001
+42001cc000
+c000a04000
+e100bb0080
+b090a02c01
+b0e0a02f81
+a80a800080
+5130004001
+5220004001
+bc0d402501
+73c0004081
+7080004080
+6200006500
+e843004080
+d410804001
+1030000001
+e440a10080
+8400a00000
+f680bcebaf
+71d0006f81
+43001e8000
+7000006501
+5220004000
+7290004081
+1000000000
+1020000000
+1030000000
+1020000000
+30c00000af
+70a00040b3
+fc10404081
+43001e8000
+4100004000
+e380a04080
+520000402f
+5110004036
+a080802c00
+d010b94001
+73c00040af
+fd30404080
+72f0004081
+6240004080
+cf00404000
+0000000000
+b81a8000b6
+e080b94080
+f730a06501
+d210804001
+72f0006f81
+ec80404000
+70800040af
+e400b98000
+b4a0800081
+63401ea880
+4000004000
+7220006501
+5210004036
+f080804081
+fa0a806580
+5120004001
+1000000001
+8000a00000
+50201e8000
+7000006d01
+6200004080
+102000003d
+f200bce501
+a80a802580
+500000402f
+f150ba4080
+4300004000
+ec40407a00
+f340a068c2
+3010000081
+f690a06c01
+d520a0403c
+fe80531980
+522000405d
+8c00400000
+102000003d
+1020000001
+e280a06c00
+73300080bd
+71300c0081
+b430a0254d
+102000003d
+c400a04000
+e100bb0080
+41001b0000
+6040004080
+2080000080
+62c0004080
+7020004001
+1020000000
+6300004080
+63c0004080
+62c0004000
+4100004000
+f500a040af
+6140006880
+e100a08080
+72f00d4080
+4100004000
+71e0004080
+610000aa00
+72601ce881
+52001d0001
+feb05d0081
+f430a040b1
+71100040b6
+70e0198081
+30e0000081
+981a800036
+eac3608080
+6300004080
+60c0004080
+0000000000
+7220004080
+20c0002f80
+6180008080
+ea4c804080
+f2a0a08081
+6240006880
+3000000081
+7290006c36
+3020000080
+63001ea580
+b470a00081
+4200004000
+9c2040003d
+f320a09cbd
+1030000001
+1000000001
+c500a04000
+ac44a00080
+30c0000081
+d430a04044
+60c0004080
+7150004081
+bc50402901
+73601e9c81
+dc20798001
+7070004081
+3090000081
+c700a08000
+da3a804001
+fe50404101
+5310008001
+4200008000
+e680a06580
+43000f4000
+1010000037
+1000000001
+880a800000
+3030002581
+7170007001
+b440a02881
+5130004044
+0000000000
+5320004001
+ac40402880
+c600a04000
+2080000080
+62c0006000
+3030002563
+2040002880
+4200004000
+6040004080
+60c0198080
+51201b4001
+d210a08001
+5200004001
+3030000081
+5220004001
+d030a04001
+f180a06c01
+ca0a808000
+70a000ac01
+fed0407400
+9420a00001
+5300004001
+fa1a8ec081
+53301e8001
+3080002c2f
+5210004001
+1020000001
+20c0000080
+72301d0081
+2040000080
+e380beac00
+e080a0ac00
+fe20604081
+502006c001
+2040002900
+7210004081
+4200004000
+71500040b6
+4200008000
+f89a998081
+1020000000
+e180a08080
+bcb0403a44
+b400a02401
+30b0002c44
+4200004000
+d230bcc001
+42001cc000
+d410a04001
+6100004080
+b079c00081
+728000ac01
+70100040b6
+5300008001
+6100004080
+5100004001
+1020000001
+53101e8001
+1020000001
+2040000080
+1000000032
+f280a04081
+71e0004081
+41001b0000
+60c0008100
+4300004000
+102000003d
+980a80002f
+e380a04080
+e340a08100
+6000008080
+628000ac80
+f090a08081
+60c0008080
+5200004001
+b490a02c37
+72e000413d
+e300be8080
+e180bb0100
+4100004000
+2000000080
+f0b0a04081
+4100008000
+7070004081
+3020002501
+6340190080
+42001d0000
+e700a08080
+30a0003781
+df0cc08067
+51001b4001
+7130008081
+c600a08000
+4000198000
+20c0000100
+fec0408081
+4200020000
+f1b0db6c01
+ed807b6c00
+5130008001
+f040c06881
+8400a00000
+1010000001
+4300008000
+0000000000
+f7d0c0af81
+e780a08080
+ed40584080
+7040198125
+9020a00001
+4100008000
+f1f0c0af81
+6240008080
+7330008081
+cb08e04000
+4300008000
+71b0004081
+fef05cc101
+7350004081
+71801b40b0
+70d000b001
+de2040803d
+20c0000080
+f8caa04080
+5100008001
+73b000ac02
+30000000b0
+72d00080b6
+700019b901
+f130a08081
+e94c20a900
+e680a08080
+7000198081
+de1e008001
+e0c0a04080
+4000008000
+5130008044
+c100bb4000
+ecc079a500
+2080000080
+f7d0bec084
+4100008000
+73a0006c81
+3010000081
+cd00404000
+ea0a808080
+30700000c4
+9400a00001
+72500340b6
+638000ac00
+0000000000
+6100004080
+e340c08100
+6040004080
+30100000b7
+b040a00081
+71c000afaf
+6340008080
+e1c0c08080
+73d0008101
+7090004081
+71300040c4
+30100025b7
+73f0008101
+2040002900
+30200000bd
+e300a04080
+5320008001
+e2c0a08080
+30a0002c01
+d430d98002
+1010000001
+9000c00001
+cb0a808000
+c200a08000
+d410c04001
+fce7a040bd
+de30604068
+1000000001
+6000008080
+71101b40fd
+30b0002c01
+f5bb3b4081
+725000b081
+5010004001
+5330008001
+b410c00081
+72101cc081
+5030198001
+638000ac80
+6140008080
+63c0008080
+4200004000
+e000a04080
+7320008081
+0000000000
+30d0003037
+fb7aa70102
+729000aca8
+4200008000
+30c0000130
+5220008002
+b010c01301
+d010a08001
+30a00000b3
+7160008082
+1000000030
+6380008080
+3080000081
+d000d98030
+7340008101
+e100bb8100
+72d01d1182
+30d0003001
+bca0400101
+f8baa08102
+530000c002
+30d0003002
+f2d0a08137
+30e0002f81
+6080008100
+30700000c4
+71c000b001
+711000a582
+b470c02901
+1000000001
+7360008101
+8000a00000
+73601ec102
+737000a932
+d530db4002
+b000c00081
+b025400152
+6240008080
+70a000ac81
+d600ce4030
+3020000081
+5230158002
+30f0000102
+72d0008101
+718000ac01
+4000004000
+2000000100
+6100008080
+70f000b002
+51301b4001
+d020c04001
+f600c0a582
+5120008001
+628000ac00
+7250008101
+73e01ec13e
+ee007d4080
+8c00600000
+30d0002fb6
+738000ac81
+30400000a3
+df00608001
+4100008000
+3000000081
+ac80600080
+da05608001
+fe006080b0
+72c000a402
+ce00608000
+f010a08082
+70a0198101
+30d0002fb6
+fc10408101
+51001b4001
+7170008101
+3010001001
+70c019efb0
+2000000100
+3050002901
+6340004080
+307000016d
+70d0008081
+7200008081
+70f0008102
+ffb0408101
+3070002979
+5030008002
+30f0000102
+70b0008144
+63c000af80
+3020000081
+ff907eec81
+e200c0a580
+62001d2580
+fef0608102
+7160008102
+1030000001
+6080008100
+73c01eb001
+4000198000
+f390a0816b
+30a00000be
+6000004080
+5300008001
+722000a581
+3000000101
+5220008001
+e240c08500
+f500a08081
+f610dd0101
+f050d98152
+0000000000
+0000000000
+b4f0c00101
+62801d0100
+fd30608102
+bc80400101
+bcd0600136
+30f0000102
+71b0008102
+5010008037
+3080000130
+30f0000101
+1020000001
+3050000081
+b000c0012f
+4300008000
+7070008102
diff -ruN a/tests/cases/vec_blanking/meta.hex b/tests/cases/vec_blanking/meta.hex
--- a/tests/cases/vec_blanking/meta.hex
+++ b/tests/cases/vec_blanking/meta.hex
@@ -0,0 +1,3 @@
+00000002
+00000080
+00000008
diff -ruN a/tests/cases/vec_blanking/results.hex b/tests/cases/vec_blanking/results.hex
--- a/tests/cases/vec_blanking/results.hex
+++ b/tests/cases/vec_blanking/results.hex
@@ -0,0 +1,32 @@
+0800280090cd
+48002d00fd19
+88003c016a30
+c90099001670
+18002100abd6
+580031011940
+980044018608
+d90085001800
+28003e00c6dc
+6800360133ee
+a8003901a0ee
+e8002b014a7a
+38004d00e5bc
+780024014f80
+b8003e01bc15
+f00003003d00
+08003c04bf5b
+480035052b80
+88003d059900
+c90088041670
+18003804da9d
+58002c054740
+98003905b3e7
+d9006b041800
+28002704f62a
+680052056220
+a8002705cf80
+e80033055355
+38001c051411
+780030057ec0
+b8002b05eaa0
+f00003049600
