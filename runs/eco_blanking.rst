Release 1.4: near-field blanking as an ECO on the released top
==============================================================

The blanking change (``BLANK``, specification section Near-field blanking
(release 1.4)) was made as an ECO on the routed top of release 1.3
(``56364ef``, ``final.odb`` md5 ``4245f82b``). The slice is release 1.3's.
``make -f eco/eco.mk eco-blanking`` patches a copy of the sources with
``eco/blanking.patch``, synthesizes it with the flow's script (19,629 cells),
and runs four scripted stages on the routed top read from its DEF: the cone
transplant, placement and repair of the new cells only, and route
(``eco/eco_blanking.tcl``), antenna diodes (``eco/eco_antenna.tcl``),
sizing of the ECO's own gates on extracted wires (``eco/eco_timing.tcl``),
then the flow's fill, extraction and GDS. How the stages came to be is in
``runs/eco_blanking_attempts.rst``.

ECO run of record
-----------------

The ECO of record ran with the scripts of ``6092766`` on the release 1.3
layouts in this machine's build folder (top ``final.odb`` md5
``4245f82b``), with 7 threads a tool, from 04:00 to 04:33 UTC, in a scratch
folder that was then copied to ``build/hst_top_eco``. It was not run from a
clean checkout. The stages reported::

    cones: 333 registers to patch: 275 changed, 58 new
    cones: 497 cone gates, 763 new gates, 58 new flops; 476 routed gates kept, 291 pins rewired
    665 pins joined to routed nets, 21 buffers added for the fanout limit, 8 clock leaves copied
    setup slow worst slack -0.030 ns (placement parasitics, after repair of the new cells)
    cells added 876, removed 52, frozen moved 0, unchanged 25405
    detailed route: 11,153, 726, 435, 31, 10, 8, 8 and 0 violations; 23 antenna nets
    antenna: 42 diodes on 23 nets, 0 markers, 0 antenna nets
    timing: setup -0.056 ns extracted, 10 cells sized up, +0.307 ns, 0 markers
    final: setup +0.356 ns at slow, hold +0.023 ns at fast, clock-pin slew 0.149 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (placed stage)
     - Measured
   * - Cells added
     - 876, goal at most 1,752
     - 918 (876, 42 diodes)
   * - Cells removed (swept old logic, each named under except)
     - 52, goal at most 104
     - 52
   * - Start cells moved or resized
     - 0, goal 0
     - 0 (10 of the ECO's own cells resized)
   * - Nets rerouted
     - 4,706 (1,442 touched, 3,264 freed), goal at most 9,412
     - 4,336 in the trial layout of the same flow (attempt 6); this layout's figure comes with the sign-off report

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 top
     - Release 1.4 top
     - Run
   * - Setup at slow (flow's report after fill)
     - +0.439 ns
     - +0.356 ns
     - finish stage
   * - Hold at fast
     - +0.052 ns
     - +0.023 ns
     - finish stage
   * - Clock-pin slew, largest
     - 0.149 ns
     - 0.149 ns
     - finish stage
   * - Cells, fill and decap left out
     - 25,457
     - 26,323
     - database count
   * - Synthesized cells at the top
     - 19,370
     - 19,629 (patched RTL)
     - synthesis
   * - Clock above the leaf level on Metal4 and Metal5
     - 95.1%
     - 95.0% (limit 95%)
     - rule check
   * - Padding violations, reserved-track shapes
     - 0, 0
     - 0, 0
     - rule check
   * - Flat timing, func setup at slow; hold at fast
     - +0.343 ns; +0.052 ns
     - +0.343 ns; +0.023 ns
     - flat timing
   * - Flat clock spread at slow and fast (limit 0.6 ns)
     - 0.562 ns, 0.297 ns
     - 0.570 ns, 0.297 ns over 9,643 sinks
     - flat timing
   * - Scan chains (``clk_core``)
     - 955 to 957
     - 955 to 969, within 0.8% of their mean
     - scan shift on the routed netlist
   * - Frame report time
     - 1,160 cycles
     - 1,160 cycles with ``BLANK`` set
     - sign-off bench
   * - Power
     - 99.845 mW
     - in the sign-off report (the power group passed)
     - sign-off power

Own checks and views
--------------------

``make -k -f eco/eco.mk eco-own-checks LAYOUT_COMMIT=6092766`` ran on this
layout from 04:33. Each check also ran its planted fault and caught it. The
rule check met its three rules. Flat timing passed (func setup +0.343 ns,
shift and capture +0.750 ns at slow, hold +0.023 ns at fast). The floorplan
check passed, with 3,912 flops and 0 without scan. All 11 chains shift at
their new lengths (``stitch report 957 + 12 ECO flops, netlist 969, shift
969``). The four-state runs of the patched RTL and of the routed netlist
left no control output unknown. The reserved lines meet the kit's Metal5
rules over the GDS (``PASS no Metal5 rule violation with every chip line
drawn``). The abstract half of the line check ran before the ECO's LEF
existed and failed on its absence (``FAIL no abstract``), and was not run
again.

``make -f eco/eco_views.mk eco-views`` wrote the ECO's views into
``build/views/hst_top_eco/`` (GDS, LEF, Liberty at three corners, netlist,
three SPEFs and nine SDC views), and the view check of release 1.3 passed
on them (``PASS every view read, timed and matched to its netlist``) and
caught its planted corner, lines and reference faults.

Not done or not met
-------------------

- ``hst_top_eco`` is not signed off. ``signoff run --record
  signoff/hst_top_eco.toml`` (from 04:39) passed lock, design, size,
  placement, structure, grid, bench (16 runs), crossings, macros, antenna,
  parasitics, electrical, corners, slack (63 items), frozen (52 changes
  allowed, each a swept cell), coverage, routing, power, IR, clocks,
  constrained, exceptions, SDC and mutants. It failed three groups on one
  register: equiv and rtl find ``u_regfile.blank[8]`` differing from the
  patched netlist and RTL, and gatesim's registers and blank runs read
  ``BLANK`` 0x112 where 0x012 was written with bit 8's byte strobe low. The
  transplant had taken bit 8's write enable from a routed net that differs
  only when the second byte strobe is low, an event that its random
  patterns did not meet. LVS stopped with an error because this build
  folder held no sign-off of the slice, which the top's LVS needs first.
  DRC had not finished when this record was written.
- The transplant now proves every function match on all assignments of the
  leaves where both cones have at most 20 (5,011 proved, 232 refused on
  this change; ``e1d68c5``). Its ECO on the same start (04:57 to 06:08 UTC,
  in a scratch folder) adds 919 cells and sweeps 52, with setup +0.341 ns
  and hold +0.056 ns after the fill. ``signoff run --only
  equiv,rtl,gatesim,lvs,frozen`` on it passed all five groups (equiv 6 of
  6, rtl 6 of 6, gatesim 24 of 24, LVS 10 of 10 with the slice's sign-off
  beside it, frozen 6 of 6). Its route is not clean: the antenna stage's
  diodes left 4 to 6 router markers (Metal2 shorts between the frame copy's
  new ``copy_blank`` nets and frozen nets near x = 1,880 um, y = 1,400 um)
  through two rounds around them, and the timing stage's rounds ended with
  2 markers and 1 antenna net. That layout has no full sign-off.
- ``make signoff`` from a clean checkout, which now builds the base, the ECO
  and all three sign-offs, was not run.
- The mutant that holds one bit of ``limit`` at 1 in the test
  ``limit != 0`` survives. It changes only the flag at k = 0 with
  ``BLANK`` 0, where the edge flag and offset 0 hold already, so no bench can
  see it.
