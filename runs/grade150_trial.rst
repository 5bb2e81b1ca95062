150 MHz grade: trial of the merged RTL
======================================

The first build of release 2.0's sources, before any change for the faster
clock: release 1.4's RTL with the blanking change in the sources, both
levels synthesized, placed and repaired at 6.666 ns by the flow of the
commit that records this run. The slice went on through its clock tree. The
top was placed on release 1.3's slice views, since the slice was not yet
routed. Each mode was then timed in a session of its own by
``scripts/path_classes.tcl``, which groups the endpoints under a margin by
their start and end registers and gives each class its worst slack, its
endpoint count and the cell stages of its worst path. Scan flops, clock
gates, OCV and uncertainty are in. Timing at placement uses ideal clocks.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized at 7.272 ns (release 1.3 or 1.4)
     - Synthesized at 6.666 ns
     - Placed and repaired
   * - Slice
     - 18,015
     - 18,019
     - 20,827
   * - Top
     - 19,629 (trial of the blanking patch)
     - 19,629
     - 23,065

Slice
-----

Setup after placement, ideal clocks, ``func``::

    -0.056 ns     4 endpoints  28 stages  u_filter.keep[] -> u_filter.g_level[].even_sum[][]
    -0.051 ns     6 endpoints  25 stages  u_filter.keep[] -> u_filter.g_level[].odd_sum[][]

Setup after the clock tree and its repair, propagated clocks, ``func``, every
class within 0.3 ns::

     0.040 ns    31 endpoints  25 stages  u_filter.keep[] -> u_filter.g_level[].odd_sum[][]
     0.055 ns    21 endpoints  33 stages  u_filter.keep[] -> u_filter.g_level[].even_sum[][]
     0.224 ns     2 endpoints  27 stages  u_filter.tap[][] -> u_filter.g_level[].odd_sum[][]
     0.249 ns     3 endpoints  24 stages  u_filter.tap[][] -> u_filter.g_level[].even_sum[][]

``shift`` and ``capture`` have no setup class within 0.3 ns. The filter's
adder tree is the only class near zero, and the tree's repair closes it.

The SRAM read into each bank's word register, release 1.3's worst slice path
(+0.328 ns at 7.272 ns, -0.278 ns when the same routed slice is timed at
6.666 ns), is not within 0.3 ns in this trial. In release 1.3's layout, 26
of bank 0's 32 word registers lay in band C while its SRAM's pins face band
S, so the read data left the pins, ran round the SRAM's east end through
four buffers (0.92 ns) and came back. Timing-driven placement at 6.666 ns put
all of bank 0's word registers in band S and all but two of bank 3's in band
N, next to their pins. Clock arrivals at slow after the tree, against the
latest register sink (2.303 ns)::

    bank 0  SRAM A_CLK 1.769 ns (0.534 ns before)   word registers 2.206 to 2.233 ns
    bank 1  SRAM A_CLK 1.778 ns (0.525 ns before)   word registers 2.174 to 2.184 ns
    bank 2  SRAM A_CLK 1.624 ns (0.679 ns before)   word registers 2.140 to 2.298 ns
    bank 3  SRAM A_CLK 1.818 ns (0.485 ns before)   word registers 2.177 to 2.224 ns

The SRAM clocks already lead, and the word registers sit within 0.16 ns of
the latest sink, so no later clock is left for them inside the 0.6 ns spread.
Whether the read path holds after routing is for the routed slice to show.

Top
---

Setup after placement, ideal clocks, ``func``, every class within 0.2 ns::

    -0.427 ns    11 endpoints  39 stages  u_fit.lane[] -> u_fit.u_divider.divisor[]
    -0.247 ns    54 endpoints  50 stages  g_peak[].u_peak_lane.odd[] -> g_peak[].u_peak_lane.best[]
    -0.041 ns    17 endpoints  34 stages  u_fit.lane[] -> u_fit.word[]
    -0.024 ns    52 endpoints  44 stages  g_peak[].u_peak_lane.odd[] -> g_peak[].u_peak_lane.best_below[]
    -0.011 ns    15 endpoints  45 stages  g_peak[].u_peak_lane.odd[] -> g_peak[].u_peak_lane.best_bin[]
    -0.007 ns    51 endpoints  44 stages  g_peak[].u_peak_lane.odd[] -> g_peak[].u_peak_lane.best_above[]
    -0.004 ns     7 endpoints  34 stages  u_fit.lane[] -> u_fit.u_divider.remainder[]
    -0.000 ns    33 endpoints  31 stages  g_peak[].u_peak_lane.even[] -> g_peak[].u_peak_lane.best_below[]
     0.001 ns    10 endpoints  30 stages  u_fit.lane[] -> u_fit.amplitude_raw[]
     0.017 ns    39 endpoints  39 stages  g_peak[].u_peak_lane.even[] -> g_peak[].u_peak_lane.best[]
     0.036 ns    32 endpoints  38 stages  g_peak[].u_peak_lane.even[] -> g_peak[].u_peak_lane.best_above[]
     0.077 ns     2 endpoints  29 stages  g_peak[].u_peak_lane.pair_valid -> g_peak[].u_peak_lane.sum[]
     0.091 ns     7 endpoints  30 stages  u_fit.order[] -> u_fit.product[]
     0.091 ns     8 endpoints  31 stages  g_peak[].u_peak_lane.even[] -> g_peak[].u_peak_lane.best_bin[]
     0.109 ns     1 endpoints  29 stages  u_fit.order[] -> u_fit.overflow
     0.122 ns     2 endpoints  42 stages  g_peak[].u_peak_lane.odd[] -> g_peak[].u_peak_lane.above_pending

``u_fit.word`` is the position register, which synthesis names after the
fit unit's output. ``shift`` and ``capture`` have no setup class within
0.2 ns at placement. Hold is not judged before the tree.

Causes:

- Fit unit. Every path that starts at the zone order (``lane``, ``order``)
  selects one of four peak lanes' hand-over registers, or one of sixteen
  zones' gains or offsets, across the north strip, and then computes in the
  same cycle: the curvature (a three-input subtract into the divisor), the
  slope into the remainder, the amplitude before gain, the position sum,
  and the multiply step with its gain bit. Logic depth behind a wide select,
  not placement, sets these paths.
- Peak lane. In one cycle the lane compares the pair (``odd > even``),
  selects the larger, compares it with the best so far, and loads the best,
  its bin and its neighbours on that result: two 28-bit compares in series
  and a wide load enable, 44 to 50 stages. Logic depth.
- APB crossing. The path from the slave's held address into the read data
  register is not within 0.2 ns at placement. Routed in release 1.3 it had
  +0.563 ns against 7.272 ns, so it would miss by about 0.04 ns against the
  grade's 6.666 ns bound.

Trial of the changed RTL
------------------------

The top was synthesized and placed again, as above, with the fit unit's
select step and the lane's registered pair maximum (section "Zone select and
pair maximum" of the specification). It synthesizes to 20,450 cells
(19,629 before) with 4,183 flops (3,912), and places and repairs to 22,729
cells. Setup after placement, ideal clocks, ``func``, every class within
0.5 ns::

     0.314 ns     1 endpoints  13 stages  u_fit.lane[] -> u_fit.zone_below[]
     0.357 ns     5 endpoints  21 stages  u_fit.step[] -> u_fit.product[]
     0.369 ns     1 endpoints  14 stages  u_fit.step[] -> u_fit.zone_offset[]
     0.408 ns     3 endpoints  14 stages  u_fit.lane[] -> u_fit.zone_ambient[]
     0.420 ns     1 endpoints  18 stages  u_fit.step[] -> u_fit.overflow
     0.451 ns     6 endpoints  17 stages  g_peak[].u_peak_lane.limit[] -> g_peak[].u_peak_lane.candidate[]
     0.462 ns     1 endpoints  12 stages  u_result_buffer.read_pointer[] -> u_sequencer.tdc_gate

The worst setup slack moved from -0.427 ns to +0.314 ns. ``candidate`` is
the registered pair maximum. No path from the slices' ``ro_*`` outputs into
it is within 0.5 ns on release 1.3's slice views, and ``shift`` and
``capture`` have no class within 0.5 ns.

Reports of this run: ``build``-relative copies were kept out of the
repository. The commands were ``make slice-place slice-cts`` and, with the
slice views of release 1.3 taken as given, ``make top-place``, then
``STAGE=place|cts MODE=... MARGIN=... openroad -exit
scripts/path_classes.tcl`` for each level and mode.
