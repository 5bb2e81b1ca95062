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

The ECO of record ran with the scripts of ``ba8b7f4`` on the release 1.3
layouts in this machine's build folder (top ``final.odb`` md5
``4245f82b``), with 7 threads a tool, in a scratch folder that was then
copied to ``build/hst_top_eco``. Its first stage (transplant, placement and
route) is the run of ``e1d68c5``, whose inputs to that stage are the same
files as ``ba8b7f4``'s; the antenna, timing, fill and GDS stages ran from
06:42 to 07:21 UTC. The stages reported::

    cones: 333 registers to patch: 275 changed, 58 new
    cones: 93 nets matched by function, 50 by complement; equal signatures 5011 proved, 232 refuted, 857 sampled
    cones: 498 cone gates, 764 new gates, 58 new flops; 476 routed gates kept
    667 pins joined to routed nets, 20 buffers added for the fanout limit, 7 clock leaves copied
    setup slow worst slack -0.030 ns (placement parasitics, after repair of the new cells)
    cells added 876, removed 52, frozen moved 0, unchanged 25405
    detailed route: 11,390, 634, 406, 22, 3, 3 and 0 violations; 21 antenna nets
    antenna: 46 diodes on 21 nets; the checker then found 4 markers, one marker round, 0 markers, 0 antenna nets
    timing: setup -0.264 ns extracted, 11 cells sized up, +0.341 ns; 1 antenna net, 1 diode, 0 markers, 0 antenna nets
    final: setup +0.341 ns at slow, hold +0.056 ns at fast, clock-pin slew 0.149 ns

.. image:: hst_top_eco_final.png
   :width: 480

The routed top with the 923 cells that the ECO added drawn in magenta, each
4 um larger than it is (``make -f eco/eco.mk eco-picture``, by its commands
on this folder). They lie in the north strip: 764 new gates and 58 new
flops (10 in each peak lane, 9 in the frame copy, 9 in the register file),
13 buffers and 7 clock-leaf copies of the transplant, 9 slew buffers and
other repair cells of the new nets, and 47 antenna diodes.

Sign-off
--------

``signoff run -j 6 --record signoff/hst_top_eco.toml`` on this layout, from
07:23 UTC, beside the views, the own checks and a clean-checkout ``make
signoff``: ``SIGNOFF PASS hst_top_eco: 31 passed; not applicable: rebuilt,
faults, record``, with the slice's sign-off of the same slice GDS beside it.
Among the groups: equiv 6 of 6 against the resynthesized patched RTL, rtl
6 of 6, gatesim 24 of 24, bench 16 of 16, mutants, coverage, frozen 6 of 6
(``placement: frozen.except allows 52 changes``, ``0 frozen.except names
that match no change``), slack 63 of 63, routing (0 shorts, 0 violations),
antenna, LVS 10 of 10, DRC 3 of 3 (4,264 s), IR drop 0.163% on VDD and
0.149% on VSS, and goals 7 of 7. Its figures are the ``hst_top_eco`` rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Goal (``[[goal]]`` of ``signoff/hst_top_eco.toml``)
     - Estimate (placed stage)
     - Bound
     - Measured by sign-off
   * - Cells added
     - 876
     - at most 1,752
     - 876; the layout holds 47 antenna diodes besides, 923 new instances
   * - Cells removed (swept old logic, each named under except)
     - 52
     - at most 104
     - 52
   * - Start cells moved
     - 0
     - 0
     - 0 (0 resized; 11 of the ECO's own cells were sized up)
   * - Nets rerouted
     - 4,706 (1,442 touched, 3,264 freed)
     - at most 9,412
     - 4,256

After that run had written its figures to ``runs/signoff.csv``, on the same
layout, from 08:40 UTC: ``signoff run -j 6 --release --out
build/signoff/hst_top_eco_release signoff/hst_top_eco.toml``: ``SIGNOFF
PASS hst_top_eco: 32 passed; not applicable: rebuilt, faults``, its record
group comparing 18 of 18 figures (DRC at 1,011 s).

Clean checkout
--------------

``make signoff`` in a fresh clone of ``ba8b7f4``, with its ``build/`` a link
to an empty folder, from 06:43 UTC on the same machine as the runs above:

- both base levels rebuilt byte for byte: slice ``final.odb`` md5
  ``303bb939``, top ``4245f82b``, as release 1.3's;
- ``SIGNOFF PASS hst_slice: 28 passed`` and ``SIGNOFF PASS hst_top: 29
  passed``; the lock group had nothing to compare in the clone's folder and
  reads not applicable there, while the runs of record above passed it;
- the base levels' own checks passed and caught their planted faults;
- the ECO rebuilt byte for byte: ``eco_routed.def``, ``eco_antenna.def`` and
  ``final.odb`` (md5 ``91430953``) equal this record's;
- ``SIGNOFF PASS hst_top_eco: 30 passed; not applicable: lock, rebuilt,
  faults, record``, and every own check on the rebuilt ECO passed and
  caught its planted faults (the ECO's abstract written before them);
- ``make signoff`` ended with status 0 at 09:32 UTC. ``make views`` was not
  run in the clone.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 top
     - Release 1.4 top
     - Run
   * - Setup at slow, sign-off
     - +0.439 ns
     - +0.341 ns
     - sign-off slack
   * - Hold at fast, sign-off
     - +0.052 ns
     - +0.057 ns
     - sign-off slack
   * - Clock-pin slew, largest
     - 0.149 ns
     - 0.149 ns
     - finish stage
   * - Power, workload run at the typical corner
     - 99.845 mW
     - 100.52 mW (+0.68 mW)
     - sign-off power
   * - IR drop, VDD and VSS (limit 1.0%)
     - pass
     - 0.163%, 0.149%
     - sign-off IR
   * - Synthesized cells at the top
     - 19,370
     - 19,625 (patched RTL)
     - sign-off size
   * - Cell area, fill left out
     - 490,343 um2
     - 501,629 um2
     - sign-off figures
   * - Wire length
     - 1.800e6 um
     - 1.930e6 um
     - sign-off routing
   * - Clock above the leaf level on Metal4 and Metal5
     - 95.1%
     - 95.1% (limit 95%)
     - rule check (``runs/rules_hst_top_eco.txt``)
   * - Padding violations, reserved-track shapes
     - 0, 0
     - 0, 0
     - rule check
   * - Flat timing, func setup at slow; hold at fast
     - +0.343 ns; +0.052 ns
     - +0.341 ns; +0.057 ns
     - flat timing
   * - Flat clock spread at slow and fast (limit 0.6 ns)
     - 0.562 ns, 0.297 ns
     - 0.583 ns (2.187 to 2.770 ns), 0.297 ns over 9,643 sinks
     - flat timing
   * - Scan chains (``clk_core``)
     - 955 to 957
     - 955 to 970, within 0.9% of their mean
     - scan shift on the routed netlist
   * - Frame report time
     - 1,160 cycles
     - 1,160 cycles with ``BLANK`` set
     - sign-off bench

The worst setup path of release 1.4 at slow runs in a peak lane, from
``g_peak[1].u_peak_lane.odd[27]`` to ``best_above[21]`` through 26 routed
gates and buffers, at +0.341 ns (sign-off's ``timing/func/slow_1p08V_125C``
report).

Own checks and views
--------------------

``make -f eco/eco_views.mk eco-views`` (07:23 to 07:49 UTC) wrote the ECO's
views into ``build/views/hst_top_eco/`` (GDS, LEF, Liberty at three
corners, netlist, three SPEFs and nine SDC views). The view check of
release 1.3 passed on them (``PASS every view read, timed and matched to
its netlist``) and caught its planted corner, lines and reference faults.

``make -k -f eco/eco_checks.mk eco-own-checks LAYOUT_COMMIT=ba8b7f4`` ran on
this layout from 07:40 UTC, after the views had written the ECO's LEF, and
every check passed and caught its planted faults:

- rule check: clock above the leaf level on Metal4 and Metal5 95.1%,
  padding 0, reserved-track shapes 0 (run again at ``7871770``, which
  changed only the picture, so that its record names a clean checkout);
- flat timing: func setup +0.341 ns, shift and capture +0.696 ns at slow,
  hold +0.057 ns at fast, spread 0.583 ns at slow and 0.297 ns at fast;
- floorplan check: 3,912 flops, 0 without scan, 11 of 11 chains;
- scan shift: all 11 chains shift at their new lengths, 955 to 970 flops on
  the ``clk_core`` chains (chain 8: ``stitch report 957 + 13 ECO flops,
  netlist 970, shift 970``);
- four-state: no control output unknown after reset, on the patched RTL and
  on the routed netlist;
- lines: ``PASS no Metal5 rule violation with every chip line drawn`` over
  the GDS, and ``PASS no router violation with every chip line drawn across
  the abstract`` on the ECO's LEF with both obstruction readings.

Earlier layouts
---------------

- The ECO of ``6092766`` (918 cells added, 52 swept, setup +0.356 ns, hold
  +0.023 ns) passed 26 sign-off groups but failed equiv, rtl and gatesim on
  ``u_regfile.blank[8]``: its write enable had been matched to a routed net
  that differs only when the second byte strobe is low.
- The ECO of ``e1d68c5`` proved its matches and passed equiv, rtl, gatesim,
  LVS and frozen, but kept one antenna net from its timing stage's routes.
  Both are described in ``runs/eco_blanking_attempts.rst``.

Not done or not met
-------------------

- The mutant that holds one bit of ``limit`` at 1 in the test
  ``limit != 0`` survives. It changes only the flag at k = 0 with
  ``BLANK`` 0, where the edge flag and offset 0 hold already, so no bench can
  see it.
- Matches on cones of more than 20 leaves (857 in this run) rest on 98,304
  patterns. The sign-off's equivalence covers the result, not the method.
- The router's last pass counted 4 violations after the antenna stage's
  marker round where its checker, sign-off's routing group and the kit's
  DRC deck found none. The stages take the checker's count.
