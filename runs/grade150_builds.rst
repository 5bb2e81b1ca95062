150 MHz grade: first builds of release 2.0
==========================================

Release 2.0's sources were built at 6.666 ns from a clean checkout (commits
``9b1e340`` to ``1b9c126``), the slice four times and the top to global
route. The slice's layout moved between builds only at bank 3's SRAM pin
edge and in its repair. The fourth slice passes every technical group of its
sign-off at both grades. The top did not reach detailed routing inside the
fixed outline, so release 2.0 is not signed off.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Route
     - Timing at 6.666 ns, slow and fast
     - Sign-off
   * - working folder, ``1b12ce7``
     - none (band N 9 rows)
     - 44 to 96 shorts at bank 3's pin edge after both clean-up rounds;
       the run was stopped
     - +0.040 ns after the tree (flow estimate)
     - not run
   * - clean, ``9b1e340``
     - band N two rows taller (die 896.16 x 1,176.84 um)
     - 0 markers
     - setup +0.377 ns, hold +0.020 ns (sign-off, 150 MHz)
     - 27 groups pass at each grade; electrical fails on two SRAM data pins
   * - clean, ``304c010``
     - repair at global route runs repair_design twice
     - 3 shorts at bank 3's pin edge, on ``B_ADDR[7]``
     - setup +0.358 ns, hold +0.017 ns (flow's final report)
     - not run
   * - clean, ``acbaaba``
     - 5 um above bank 3's pin edge kept clear of cells
     - 0 markers, no clean-up round
     - setup -0.082 ns, hold +0.038 ns at fast (sign-off, 150 MHz)
     - setup misses at 150 MHz; electrical fails at both grades (7 pins
       over their slew by up to 0.022 ns, one driver at 397.8 fF against
       300 fF)
   * - clean, ``1b9c126``
     - repair at global route without ``sg13g2_buf_1`` and with 0.15 ns of
       setup in hand
     - 0 markers, no clean-up round
     - setup +0.137 ns at 6.666 ns and +0.743 ns at 7.272 ns, hold
       +0.038 ns (sign-off)
     - every group passes at both grades but record (below)

In the first clean slice a ``sg13g2_buf_1`` that the repair had inserted to
split two data pins of bank 3's SRAM (``B_DIN[2]`` and ``B_DIN[18]``) from
their six antenna diodes was never sized, since repair_design does not size
a buffer in the pass that inserts it::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst g_bank[3].u_bank.u_sram.u_macro/B_DIN[18]
      1.176 ns (at most 0.5952), g_bank[3].u_bank.u_sram.u_macro/B_DIN[2] 1.173 ns (at most 0.5952)

With a second pass the global route stage ends with no slew violation. Its
route then left 3 shorts of the kind recorded in "Slice routes at the upper
SRAM's pin edge": a Metal4 drop into the SRAM onto its own ``VSS!`` column
beside ``B_ADDR[7]``. The wider clearance at that edge, which that record
names as untried, gave a clean route in the next build.

The third slice misses 6.666 ns by 0.082 ns on a write-data path of bank 0,
from ``update_address[7]`` through a fanout buffer (``sg13g2_buf_1``, 0.19 pF,
1.21 ns of slew) and an ``sg13g2_a21oi_1`` that drives 0.11 pF into
``B_DIN[10]``. The three clean builds routed the same netlist to +0.377,
+0.358 and -0.082 ns, so the slice's margin at 6.666 ns rested on how the
weak repair buffers came out of routing. With ``sg13g2_buf_1`` kept out of
the repair at global route and 0.15 ns of setup in hand there, the fourth
slice reads +0.108 ns after that repair and +0.137 ns signed off.

Sign-off of the fourth slice, ``signoff run`` of ``hst_slice`` and
``hst_slice_150`` on the layout of ``1b9c126``::

    hst_slice      setup +0.743 ns  hold +0.038 ns  19.797 mW  die 1,054,624 um2  wire 939,870 um
    hst_slice_150  setup +0.137 ns  hold +0.038 ns  21.485 mW
    SIGNOFF FAIL hst_slice (not signed off): 28 passed; failed: record
    fail setup_slack_ns: 0.74308, recorded as 0.98296 (within 0.145)

The record group compared the figures with those that the first clean
build's ``--record`` runs had written, and two moved beyond its 2%. Both
configurations were run again with ``--record`` on the same layout::

    SIGNOFF PASS hst_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hst_slice_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock group reads N/A because the clean checkout has no lock folder
beside it. No ``--release`` run, own check or view ran on this slice.

Top
---

.. list-table::
   :header-rows: 1

   * - Build
     - Outline, north strip
     - Global route
   * - working folder, release 1.3's slice views
     - 3,695.52 x 1,509.48 um (from the cell area), 74 rows at 40%
     - overflow 52 (Metal5 49), then 0 after the second route; setup -3.76
       ns after repair, on nets taken round the congestion (``st_ready``
       of slice 0 at 1 pF behind a ``sg13g2_buf_2``)
   * - clean, ``9b1e340``
     - 3,695.52 x 1,517.04 um, 74 rows
     - stopped at 48 of 50 extra iterations, when the outline was seen to
       have moved off release 1.4's
   * - trial, ``1c4295b`` on the slice views of ``9b1e340``
     - 3,695.52 x 1,490.58 um (fixed), 67 rows at 44%
     - overflow 106 (Metal5 79, Metal4 11), 3.23 m of wire against 2.8 m,
       setup -3.16 ns before repair

Release 1.3's top routed globally with no overflow on 2.47 x 10^5 units of
demand. Release 2.0's asks 3.04 x 10^5 in the taller outline and 3.52 x 10^5
in the fixed one. The congested cells lie at the pin clusters: the top's own
north and south pins at the centre (x about 1,800 um) and slice 2's north
and south pins (x about 2,200 to 2,400 um), where the lanes' input registers,
now with the pair maximum's compare, and the TDC capture sit against their
ports at the grade's tighter budgets. The top holds 711 antenna cells beside
the slices' pins against 595 in release 1.3.

A second trial on the same placement put one antenna cell on each net that
a slice drives instead of one beside each load (572 cells against 711). Its
global route overflowed on 132 edges against 106 and took 29 minutes, so the
antenna cells are not what crowds the pin clusters, and the change was not
kept. The demand came up with the period and the RTL, and the next attempts
are to cut it at its source: the pair maximum's compare on the slice-port
path, which draws the lanes' logic against slice 2's pins, and the
placement density at the top's own pins.

A third trial, to tell the period from the RTL, built the same top with the
flow's period at 7.272 ns, in the fixed outline and on the slice views of
``1b9c126``. It placed with +0.556 ns (ideal clocks), and its global route
also had to run extra iterations to remove overflow; the session ended
before the count came out. The congestion therefore does not come from the
placer's packing at 6.666 ns alone, but from release 2.0's logic in the
north strip that the fixed outline leaves it (67 rows at 44%, against 69 at
39.7% in release 1.3).

Top in the fixed outline
------------------------

The first full global route of the top at ``bb0f945`` (clean checkout, on
the slice views of that build) ended after 83 minutes with 869 overflowing
edges (Metal3 401, Metal5 281, Metal2 90, TopMetal2 56, Metal4 40), and the
stage stopped. Before repair the worst setup was -2.354 ns, into
``g_peak[2].u_peak_lane.candidate[25]``, the registered pair maximum of the
lane above slice 2. ``scripts/congestion_map.tcl`` on the stage's congested
database, and its map (``runs/hst_top_congestion_2p0_first.png``, one band a
layer from Metal2 at the top, overflow in magenta), showed:

- the whole north strip near full on Metal2, Metal3 and Metal5, with the
  overflow at the top's own pins in the centre (x 1,600 to 1,800 um) and
  at slice 2's north pins (x 2,200 to 2,400 um), 430 edges between them;
- the south strip's overflow at the TDC pins in the centre (115 edges), and
  Metal3 and Metal5 overflow along the channel between slices 1 and 2;
- of the nets through overflowing gcells, the buffered nets into the fit
  unit and the result buffer, and slice 2's ``ro_*`` outputs into lane 2,
  whose compare and select sat against the pins;
- Metal3, the main horizontal layer, held back half its tracks (adjustment
  0.5, where the slice, with denser logic, routes clean at 0.2).

Two changes went into the next build, each at its cause. The lanes take
``ro_*`` into input flops beside the pins and compare a cycle later
(``2390afc``, with the fit's notice one step earlier so that frame starts
keep release 1.4's cycles), and the top routes Metal3 to Metal5 at the
slice's adjustments (``f143106``)::

    global route  overflow 0 (Metal3 46.0%, Metal5 28.4% used)
    setup  slow  -0.582 ns before repair, +0.165 ns after, hold fast +0.093 ns
    route         0 markers, 0 antenna nets, two antenna rounds
    final         setup +0.170 ns, hold +0.066 ns (flow's report, 6.666 ns)

The clean-checkout ``make signoff`` of ``f143106`` (empty build folder,
22:00 to 23:37 UTC on 15 cores) gave ``SIGNOFF PASS`` on all four
configurations, with ``--record``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup
     - Hold
     - Power
     - Other figures
   * - ``hst_slice``
     - +0.743 ns
     - +0.038 ns
     - 19.795 mW
     - 18,015 cells, 298,560 um2 of cells, 939,870 um of wire
   * - ``hst_slice_150``
     - +0.137 ns
     - +0.038 ns
     - 21.485 mW
     - as ``hst_slice``
   * - ``hst_top``
     - +0.827 ns
     - +0.057 ns
     - 113.01 mW
     - 20,497 cells, 513,390 um2 of cells, 2.065e6 um of wire
   * - ``hst_top_150``
     - +0.221 ns
     - +0.057 ns
     - 115.57 mW
     - as ``hst_top``

::

    SIGNOFF PASS hst_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS hst_top_150: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock group reads N/A because the clean checkout has no lock folder
beside it. ``make views`` then passed on these layouts (84 of 84 port-group
figures within 1 ps at each grade, and the planted corner, lines and
reference faults caught at 150 MHz). These layouts are not released, since three own checks failed
on them:

- Four-state run of the routed top: ``scan_out[0]`` and ``scan_out[2]``
  unknown after reset. Chains 0 and 2 end on lane input flops, which took
  the slice's data every cycle, and the slice's ``ro_data`` is unknown while
  ``ro_valid`` is low. The index and data flops now load through a clock gate
  on ``ro_valid`` (``6d956d1``).
- Flat timing: spread 0.686 ns at slow against 0.6 ns, from 2.008 ns (a
  slice SRAM) to 2.694 ns (a slice register). The nearest tree net had fed
  bank 2's SRAM 0.462 ns ahead of the flops against a lead of 0.30 ns, and
  bank 0's 0.352 ns. A feed that is early by more than a tolerance now gets
  buffer stages, each kept only if it brings the feed nearer its lead
  (``1e7a21c``, ``02392cd``, ``7794cfc``). A build at 0.05 ns of tolerance
  staged banks 0, 2 and 3: the slice's register and macro spread fell from
  0.642 to 0.498 ns, but bank 0's read path into ``word[15]``, the one word
  register that the placer put in band C, 300 um from its SRAM's pins,
  went from +0.137 to -0.033 ns at 6.666 ns, and the build was stopped. The
  tolerance is now 0.10 ns, which stages bank 2 alone. Flat setup +0.148 ns
  at 6.666 ns and +0.754 ns at 7.272 ns, and hold +0.066 ns, passed in every
  mode.
- Rule check of the slice: the clock above the leaf level was 94.8% on
  Metal4 and Metal5 against 95%, and one Metal5 via pad was counted 0.23 um
  from a chip line against 0.24 um. The first is one gated filter clock net
  with a 290 um run on Metal3 along the upper SRAM pair's pin edge, which the
  global route gave it. The second was the check's error: it applied the
  kit's 0.24 um (M5.e) without the rule's parallel run of more than 1.0 um,
  and the kit's rule run with every line drawn (``make lines-check``) passed
  on the same GDS. The check now applies the run (``43edd8b``). The clock
  share was not changed at its cause in this build.


Release candidates after ``f143106``
------------------------------------

A clean build of ``7794cfc`` (fixes of the three own checks above) gave, at
the slice, ``SIGNOFF PASS`` on ``hst_slice`` and ``hst_slice_150`` (setup
+0.734 and +0.128 ns, hold +0.033 ns, 19.788 and 21.476 mW), a register
and macro spread of 0.491 ns at slow (0.642 ns before), the SRAMs fed 0.291
to 0.352 ns ahead of the flops, and the clock above the leaf level 96.1% on
Metal4 and Metal5 (``scripts/check_rules.py`` on its ``final.odb``). Its
worst setup path at 6.666 ns is still bank 0's read into ``word[15]``
(+0.128 ns).

Its top missed hold in the flow's final report (-0.041 ns at fast, from
``scan_en`` into ``g_peak[0].u_peak_lane.in_data1[15]``), with clock-pin slew
up to 0.171 ns and top registers up to 3.266 ns at slow (2.520 ns at
``f143106``). The four clock gates of the lanes' input flops, one above each
slice, fell into one class of gates fed by one tree across the north strip,
so lane 0's gate sat at the end of a 1 mm buffered wire. The build was
stopped before sign-off. ``93245ea`` replaces the gates by a load enable
from ``ro_valid`` on the data flops, which keeps their values known after
reset without a clock gate.

The build of ``93245ea`` (``make signoff`` in the folder of the stopped
``7794cfc`` build, whose slice stages had the same inputs and were kept)
gave, with ``--record``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup
     - Hold
     - Power
   * - ``hst_slice``
     - ``SIGNOFF PASS``
     - +0.734 ns
     - +0.033 ns
     - 19.788 mW
   * - ``hst_slice_150``
     - ``SIGNOFF PASS``
     - +0.128 ns
     - +0.033 ns
     - 21.476 mW
   * - ``hst_top``
     - ``SIGNOFF PASS``
     - +0.882 ns
     - +0.016 ns
     - 113.34 mW
   * - ``hst_top_150``
     - still running when the session ended
     -
     -
     -

The top synthesizes to 21,276 cells (ceiling 22,000), 775 more than with
clock-gated input flops, since each data bit now has a load multiplexer;
its cell area is 520,830 um2 and its wire 2.082e6 um. Own checks on this
layout:

- rule check: every rule met at both levels, the slice's clock above the
  leaf level 96.1% and the top's 96.6% on Metal4 and Metal5;
- reserved lines in the GDS and the abstracts, floorplan check, four-state
  runs of the RTL and the routed netlists: pass;
- scan shift on the routed netlists: 11 of 11 chains, ``clk_core`` chains
  1,013 to 1,015 flops (0.2% from their mean);
- flat timing: setup +0.138 ns (func, 6.666 ns) and +0.744 ns (7.272 ns),
  hold +0.016 ns at fast, but a spread of 0.686 ns at slow against 0.6 ns.
  The SRAMs now arrive at 2.157 to 2.239 ns and the slices' registers at
  2.372 to 2.677 ns; the latest sinks are top registers at up to 2.843 ns.

The top's late registers sit behind its second class of clock gates (17
gates, each with two levels of tree behind it), which the tree builder
gives a tree of its own because it holds more gates than a leaf takes. That
class's registers arrive 0.180 ns after the strip's ungated ones (0.127 ns
at ``f143106``, where a slice SRAM fed 0.462 ns early set the spread). The
flow's class trim can only slow a class that comes early. The next change
is to split a class of more gates than a leaf into classes that a buffer
drives directly, as it already does for a class that spans more than
600 um, and to judge it at the tree stage by the class offsets.


Clock-gate classes of the top
-----------------------------

The late class of ``93245ea`` held the result buffer's 16 word gates and
the register file's read gate, 1,800 um west of them. The class split kept
a class of more than eight gates whole, so the builder made one tree over
both, with its root at the middle and a repeater on the way to the read
gate. In the routed layout the 32 ``read_data`` registers arrived at
2.693 to 2.708 ns at slow and the word registers at up to 2.516 ns, against
at most 2.439 ns for every other register of the top (its own timing,
without the slices). Each change below was judged at the tree stage of the
same placed top (the flow's class offsets, against the strip's ungated
registers), and the last two also by flat timing after a full route.

.. list-table::
   :header-rows: 1

   * - Tree of
     - Change
     - Classes at the tree stage
     - Top registers at the tree stage
   * - ``93245ea``
     - none
     - 17-gate class +0.180 ns
     - not kept
   * - trial
     - cut a class at any gap wider than 600 um
     - read gate alone -0.213 ns at the weakest drive, 76 byte gates
       +0.149 ns from the tap's input
     - 2.074 to 2.530 ns
   * - trial
     - also hang a late class from the segment's stages
     - the lifted classes loaded the segment's buffers, its stage delay
       rose from 0.20 to 0.43 ns and the north segment fell from three
       stages to one; stopped
     - not kept
   * - ``abc6548``
     - cut at gaps, and halve every class by span
     - -0.212 to +0.020 ns, five classes early at the weakest drive
     - 2.089 to 2.405 ns
   * - ``4c6c61b``
     - delay stages ahead of a class early at the weakest drive
     - -0.055 to +0.028 ns, 6 delay stages in all
     - 2.199 to 2.405 ns

The build of ``abc6548`` (top rebuilt from its tree stage on the placed
top of ``93245ea``, the slice of ``93245ea``) moved the problem to the
other end. Flat timing read the top's registers at 2.072 to 2.432 ns at
slow, under the slices' SRAMs (2.174 ns), for a spread of 0.633 ns, and
flat setup at 6.666 ns missed by 0.063 ns in ``func``. The top's own worst
setup path ran from the core reset's synchronizer into a byte register of
the register file (+0.022 ns), whose class came early. The flow can only
slow a class by a weaker drive down to ``sg13g2_buf_2``, so ``4c6c61b``
puts delay stages of that drive ahead of such a class.

The top of ``4c6c61b`` (rebuilt from its tree stage in the same folder)
brought the classes in line. Flat timing passed at both periods::

    func     slow  setup worst slack    0.111 ns  TNS     0.000 ns
    clk_core slow  top register          4354 sinks 2.147 to 2.495 ns
    clk_core slow  u_slice2 SRAM            8 sinks 2.151 to 2.228 ns
    clk_core slow  u_slice1 register     1448 sinks 2.386 to 2.685 ns
    clk_core slow  insertion 2.147 to 2.685 ns, spread 0.539 ns over 10178 sinks
    func     fast  hold  worst slack    0.037 ns  TNS     0.000 ns
    PASS flat timing

(6.666 ns; setup +0.717 ns at 7.272 ns.) Its own final report, however,
read hold at -0.016 ns at fast, on the path from ``tdc_bin[2]`` through
its input buffer into ``u_tdc_capture.hit_bin[2]``, whose clock comes
0.16 ns after the port budget's reference at fast. The global route's
repair had left every hold path at its margin of 0.1 ns or more, so that
path lost 0.116 ns to extraction. The top now repairs hold at global route
with 0.15 ns of margin (``f449293``), and was built again from synthesis.

The build of ``f449293`` in the same folder (the top from synthesis,
since its configuration changed) came out of global route with hold at
+0.140 ns at fast and out of extraction at +0.001 ns, now on ``scan_en``
into ``g_lane[0].u_lane.seq_readout`` (the flow times ``scan_en`` free in
its functional view); the TDC input paths came out at +0.03 ns and more.
Flat timing passed at both periods with a spread of 0.518 ns at slow
(2.171 to 2.688 ns), setup +0.138 ns at 6.666 ns and +0.744 ns at
7.272 ns, and hold +0.036 ns. These layouts are the ones that the clean
build of the release repeats.

A clean checkout of ``f449293`` with an empty build folder then ran
``make signoff``. Both levels came out byte for byte as in the build above
(slice ``final.odb`` md5 ``397ddea2``, top ``658c6e46``), and:

- ``SIGNOFF PASS hst_slice`` and ``SIGNOFF PASS hst_slice_150`` with
  ``--record`` (28 passed each), and both passed ``--release`` from the
  project's folder on the same layouts (30 passed each, the lock and record
  groups among them);
- every own check passed (rules, reserved lines, flat timing at both
  periods with a spread of 0.518 ns);
- ``SIGNOFF FAIL hst_top``: the slack group failed on removal in ``shift``
  and ``capture``, -0.019 ns at fast and -0.003 ns at typical, from
  ``core_rst_n`` into ``u_core_reset.meta`` and ``u_core_reset.held``.

In the test modes the synchronizers are bypassed, and the constraints time
each reset as a tester input at its clock's mean arrival. The functional
constraints, which the flow's repairs read, keep the resets out of hold,
so no stage ever repaired that path, and earlier builds passed it only by
where their clocks fell. The flow's repair view now times the resets for
hold as the test modes do (``a1cd38d``). Read that way, the routed top of
``f449293`` shows the same miss (``held`` at -0.02 ns at fast), and one
hold repair on its estimate puts a buffer on the reset's input that takes
both flops to +0.36 ns. ``hst_top_150`` of this build was stopped.


Clean build of ``a1cd38d``
--------------------------

``make signoff`` ran in a clean checkout of ``a1cd38d`` with an empty build
folder from 03:58 UTC (picture of its routed top in
``runs/hst_top_2p0_final.png``, drawn by ``flow/picture.py``); the top's ``hst_top_150`` sign-off also ran beside
it from the project's folder on the same layouts, to save the hour that
the two top runs take one after the other. The slice came out byte for
byte as before (``397ddea2``), the top as ``829dbc7b``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup
     - Hold
     - Power
   * - ``hst_slice``
     - ``SIGNOFF PASS``, and ``--release`` passes (30 groups)
     - +0.734 ns
     - +0.033 ns
     - 19.788 mW
   * - ``hst_slice_150``
     - ``SIGNOFF PASS``, and ``--release`` passes (30 groups)
     - +0.128 ns
     - +0.033 ns
     - 21.476 mW
   * - ``hst_top``
     - ``SIGNOFF FAIL`` on one pin's capacitance
     - +0.835 ns
     - +0.016 ns
     - 106.30 mW
   * - ``hst_top_150``
     - ``SIGNOFF FAIL`` on the same pin (29 passed, the lock group among
       them, since this run was made from the project's folder)
     - +0.229 ns
     - +0.016 ns
     - 115.56 mW

The removal paths of the resets now pass (the slack group passes in every
mode and corner at both periods). The top fails the electrical group::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place10541/X 303.9 fF (at most 300)

``place10541`` is a ``sg13g2_buf_1`` that placement's repair put in the
north strip on ``copy_taps[31]``, which runs down to the ``cfg_taps`` pins of
slices 2 and 3 and carries two antenna diodes. The repair at global route
leaves ``sg13g2_buf_1`` out of what it inserts, but keeps one already in
place, and its 10% margin was not enough for this net. The net runs
930 um along the slices' north edge between the two pins. On the global
route's database the placement estimate reads it at 0.211 pF (0.186 pF of
wire), and extraction at 0.304 pF (0.279 pF of wire); the global route's
own estimate, which the repair used, was not read. The same class of
net (configuration to the slices) read 745 fF against 600 fF in an earlier
build. The next change is to keep ``sg13g2_buf_1`` out of placement's
repair too, or to size the drivers of the configuration nets by their
routed load.

Own checks: rule check (top 96.2% and slice 96.1% of the clock above the
leaf level on Metal4 and Metal5), reserved lines, floorplan (slice 47.6%),
four-state runs and scan shift (``clk_core`` chains 1,013 to 1,015 flops)
pass. Flat timing fails on spread alone::

    func     slow  setup worst slack    0.057 ns  TNS     0.000 ns
    clk_core slow  top register          4354 sinks 2.079 to 2.371 ns
    clk_core slow  u_slice1 register     1448 sinks 2.389 to 2.689 ns
    clk_core slow  insertion 2.079 to 2.689 ns, spread 0.610 ns over 10178 sinks
    func     fast  hold  worst slack    0.016 ns  TNS     0.000 ns
    FAIL clock spread 0.610 ns at slow over 0.6 ns

At the tree stage this top's registers spanned 2.210 to 2.421 ns with every
class within 0.055 ns of its strip, against 2.199 to 2.405 ns for the top
of ``f449293``. Routed and extracted, the top's own registers came out
about 0.2 ns earlier than that estimate (the frame copy's gains at
1.980 ns, without the slices). Flat timing reads the top's registers about
0.1 ns later than the top's own timing does (the latest register of
``93245ea`` at 2.708 ns in the one and 2.843 ns in the other), which gives
the flat range of 2.079 to 2.371 ns above. The flat range of ``f449293``
(2.223 to 2.568 ns) was not compared with that top's own timing.

The tree stage sizes the segments and trims the classes on placement
estimates, and the routed clock of the north strip moves by more than the 0.08 ns of room between the slices'
span and the limit. In this build the delay stages that trimmed the byte
gates' classes (eight stages in all) left the north segment at two stages
of 0.232 ns instead of three of 0.212 ns, its last stage driving the tap
and the class buffers, 0.63 pF along the strip. The arrivals along the
north trunk, read with the sign-off derates at slow on the tree stage's
database (placement estimate) and on the routed one (extracted), show the
difference growing stage by stage:

.. list-table::
   :header-rows: 1

   * - Pin
     - Tree stage
     - Routed
     - Moved
   * - ``clock_root/X``
     - 0.255 ns
     - 0.226 ns
     - -0.029 ns
   * - ``clock_north_segment_1/X``
     - 0.588 ns
     - 0.481 ns
     - -0.107 ns
   * - ``clock_north_segment_2/X``
     - 0.846 ns
     - 0.681 ns
     - -0.165 ns
   * - ``clock_north/X`` (the tap)
     - 1.237 ns
     - 1.023 ns
     - -0.214 ns
   * - a frame copy register
     - 2.468 ns
     - 2.207 ns
     - -0.261 ns
   * - a result buffer register
     - 2.477 ns
     - 2.181 ns
     - -0.296 ns

Each long trunk net, from the root to the first stage, between the
stages and from the last stage to the tap and the classes, came out
0.03 to 0.08 ns faster than its estimate. Their wire capacitance at slow
(``report_net``, placement estimate against the extracted SPEF) shows why:

.. list-table::
   :header-rows: 1

   * - Net
     - Estimate
     - Extracted
   * - ``clock_root_net`` (up the channel, 1,320 um, and to the south segment)
     - 0.292 pF
     - 0.184 pF
   * - ``clock_north_segment_1_net``
     - 0.055 pF
     - 0.039 pF
   * - ``clock_north_segment_2_net`` (tap and four classes along the strip)
     - 0.597 pF
     - 0.445 pF
   * - ``clock_north_net`` (the tap's output)
     - 0.463 pF
     - 0.414 pF

The clock estimate (``set_wire_rc -clock`` over Metal4 and Metal5, with
each corner's scale) reads these long, lightly coupled nets 11% to 37%
heavier than extraction does, more on the longer ones. The layer figures
in ``runs/rc_calibration.rst`` were measured on signal nets. The next step
is to measure the clock layers' capacitance on the trunk nets and give the
tree stage an estimate that matches, then judge the spread again, or to
trim on the global route's estimate. The next change is to size the segments and trim the
classes again on the global route's estimate of the clock nets, or on the
routed database as a scripted stage, so that the spread is judged where
it moves.

``make signoff`` in the clone ended with status 2 at about 05:55 UTC; its
own ``hst_top_150`` run gave the same verdict as the one beside it
(``SIGNOFF FAIL hst_top_150``, failed: electrical). ``make views`` then
passed in the same clone: 84 of 84 port-group figures agree within 1 ps at
each grade, and the planted corner, lines and reference faults were caught
at 150 MHz.

The five worst setup paths of the top at 6.666 ns run from ``tdc_bin``
into ``u_tdc_capture.hit_bin`` (+0.229 to +0.273 ns), through the hold
buffers that the 0.15 ns margin put on those inputs; in ``shift`` and
``capture`` the APB crossing into ``u_regfile.read_data`` is worst
(+0.300 ns against the 6.666 ns bound). Hold is worst on shift hops from
the result buffer into lane 3's input flops (+0.016 ns at fast).

Top rebuilt with the BUSY change
--------------------------------

The sequencer now holds ``STATUS.BUSY`` high in the frame-start cycle
(``1f19f53``), so the top was laid out again from its RTL. The build folder
started empty on a new machine; the slice, rebuilt from synthesis, came out
byte for byte as before (``final.odb`` md5 ``397ddea2``), and ``hst_slice``
and ``hst_slice_150`` gave ``SIGNOFF PASS`` on it with the figures of the
build of ``a1cd38d``. The top synthesizes to 21,265 cells (21,276 before).

Four tops were built from that slice, each from the tree stage or earlier:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Tree stage (placement estimate, slow)
     - Result
   * - ``6d54950``
     - placement's and the tree's repairs leave ``sg13g2_buf_1`` out; the
       segment sizing and class trim read the clock wires at 0.77 of their
       capacitance
     - second sizing took the north segment from 4 stages to 3 drawn out
       by 760 um; classes 0.27 ns early to 0.16 ns late; north registers
       2.151 to 2.717 ns on the plain estimate
     - stopped in detailed routing
   * - ``b543270``
     - plain estimate again, ``target_offset`` -0.11 ns
     - the same second sizing (3 stages, 828 um); classes 0.32 ns early to
       0.23 ns late, since the trim could not take back a delay stage or
       a move to the tap's input
     - stopped at the tree stage
   * - ``6b2a11a``
     - a reversible class trim over three rounds of sizing and trimming
     - classes within -0.04 to +0.18 ns; top registers 2.384 to
       2.691 ns
     - routed; flat spread 0.770 ns, hold -0.022 ns at fast
   * - ``0bffb75`` and the last commit of this section
     - a clock ECO stage on the routed top of ``6b2a11a``
     - as ``6b2a11a``
     - flat timing passes at both periods, ``SIGNOFF PASS`` at both grades

No ``sg13g2_buf_1`` is left in the placed or the routed top, and the
electrical group passes at both grades; ``copy_taps[31]`` is driven by a
larger buffer.

The routed top of ``6b2a11a`` moved against the tree stage's estimate the
other way from the layout of ``a1cd38d``. Read at slow on the extraction
(the pin's arrival midway between early and late, as the trim reads it):

.. list-table::
   :header-rows: 1

   * - Pins
     - Tree stage
     - Routed
   * - ``clock_north_segment_1/X``
     - 0.561 ns
     - 0.655 ns
   * - ``clock_north/X`` (the tap)
     - 1.299 ns
     - 1.352 ns
   * - north registers, mean
     - 2.510 ns
     - 2.623 ns
   * - ``clock_south/X``
     - 1.996 ns
     - 1.936 ns
   * - south registers, mean
     - 2.496 ns
     - 2.441 ns
   * - slices' clock pins
     - 0.728 ns
     - 0.619 to 0.632 ns

The root net to the north segment came out 0.094 ns slower than estimated
here and 0.107 ns faster in ``a1cd38d``, and the slices' feeds, on twice
the spacing, 0.10 ns faster. Flat timing at 7.272 ns read the top's
registers at 2.532 to 2.931 ns against 2.161 to 2.687 ns for the slices'
sinks, a spread of 0.770 ns, and ``scan_in[9]`` missed hold by 0.022 ns at
fast into a gain register behind the late registers. No setting of the tree
stage's target can allow for a drift that changes its sign from one layout
to the next, so the segments are now trimmed after detailed routing, on the
extraction (``flow/clock_eco.tcl``).

The clock ECO stage measures in one session and applies the plan in a
second, since extraction drops the router's patches from the database. It
takes out the pair of stages around a segment's farthest stage where that
brings the strip's registers closer to the slices' pins plus the middle of
their views' insertion delay; the stage behind the pair stands where the
first of the pair stood, so the joined net keeps the removed net's path.
On the routed top of ``6b2a11a``::

    target slow  2.291 ns: slice pins plus 1.664 ns, the middle of the view's 1.419 to 1.909 ns
    strip  north registers at 2.623 ns, +0.332 ns off the target, 4 stages, take out clock_north_segment_2 and clock_north_segment_3, 0.316 ns, to +0.016 ns off
    strip  south registers at 2.441 ns, +0.150 ns off the target, 12 stages, take out clock_south_segment_5 and clock_south_segment_6, 0.232 ns, to -0.082 ns off
    split  clock_north_net: 10 loads, 5 on the twin clock_north_twin
    antenna nets      0
    route markers     0

The first sign-off of the ECO's layout (``0bffb75``) failed the electrical
group on the fanout of ``clock_north/X``, 10 against 8: the reversible trim
had left all nine north classes on the tap's output. The stage now also
splits any of the top's own clock nets over the fanout limit between its
driver and a twin beside it. With the split the north registers came about
0.13 ns earlier than the plan predicted, still inside the slices' span.

Sign-off of the layouts of ``b0579c1`` (``signoff run --record``, from the
project's folder on the same build), and the own checks there:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup
     - Hold
     - Power
   * - ``hst_slice``
     - ``SIGNOFF PASS`` (29 passed)
     - +0.734 ns
     - +0.033 ns
     - 19.788 mW
   * - ``hst_slice_150``
     - ``SIGNOFF PASS`` (29 passed)
     - +0.128 ns
     - +0.033 ns
     - 21.476 mW
   * - ``hst_top``
     - ``SIGNOFF PASS`` (30 passed)
     - +0.789 ns
     - +0.039 ns
     - 113.14 mW
   * - ``hst_top_150``
     - ``SIGNOFF PASS`` (30 passed)
     - +0.183 ns
     - +0.039 ns
     - 115.65 mW

Flat timing passes at both periods (spread 0.532 ns at slow and 0.279 ns
at fast, setup +0.720 ns at 7.272 ns and +0.114 ns at 6.666 ns, hold
+0.037 ns) and catches its planted clock delay. The rule check, the
reserved lines in both layouts and abstracts, the floorplan check, scan
shift on the routed netlists (``clk_core`` chains 1,013 to 1,015 flops) and
the four-state runs pass, each catching its planted fault. ``make views``
passes: 84 of 84 port-group figures agree within 1 ps at each grade. The
``--release`` runs, ``make path-report`` and a clean checkout of ``b0579c1``
were not run.
