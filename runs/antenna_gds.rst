Antenna ratios on the GDS
=========================

The slice of ``b5d2931`` (byte for byte the slice of ``a1cd38d``,
``final.odb`` md5 ``397ddea2``, built again here in an empty folder) breaks
the kit's antenna rule on two nets into bank 3's SRAM once the SRAM's own
wire and gates are counted. Sign-off's antenna group runs check_antennas,
which sees the pin's gate area from the SRAM's LEF but not the wire inside
the SRAM, and it passed that slice. The slice's flow now puts an antenna
cell beside every SRAM input and beside every gate that an SRAM output
drives, and a check of the project's own measures the ratio on each
level's GDS.

Check
-----

``make antenna-check`` (``flow/antenna.mk``) derives a strict deck from the
kit's antenna deck at run time and runs it on ``final.gds`` of each level.
The kit's deck takes a gate as protected once a diode joins its net on any
layer, and then allows 20,000 times the gate area. The strict deck holds
every gate to the unprotected limit of 200 (rule Ant.b) and drops a layer's
metal from the sum only where a diode joins the gate through the metal up
to that layer. ``scripts/antenna_report.py`` reads the report, names the
top-level instance over each marker, and fails on a missing rule, an error
in the deck's log or a marker it cannot parse.

A self-test runs first on three gates drawn by
``tests/cases/antenna_cases.py``, each under a 20 um by 20 um plate. The
gate with no diode and the gate whose diode joins only through Metal5,
above its Metal3 plate, must be flagged, and the gate with a diode on
Metal1 must pass. The kit's deck fails this self-test, since it passes the
late-joined diode::

    antenna: case open flagged
    antenna: case protected passes
    antenna: FAIL case late passed

On the slice of ``b5d2931`` the check fails with four gates inside bank 3's
SRAM, two on each net::

    antenna: FAIL gate at (449.360, 1068.180) um in hst_slice: Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2, ratio 262.0
    antenna:   inside g_bank\[3\].u_bank.u_sram.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist) at (352.880, 54.110)
    antenna: FAIL gate at (701.130, 1110.180) um in hst_slice: Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2, ratio 213.1
    antenna:   inside g_bank\[3\].u_bank.u_sram.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist) at (604.650, 12.110)

Cause
-----

check_antennas on the same database gives the two nets as follows. The
first net is the one named in the fault report against ``b5d2931``.

.. list-table::
   :header-rows: 1

   * - Net
     - SRAM pin
     - check_antennas, cumulative ratio
     - Strict deck on the GDS
   * - ``net6878``
     - ``A_ADDR[4]``
     - 187.4 at Metal5 (188.4 at the register's D pin)
     - 262.0 from Metal5
   * - ``net7068``
     - ``B_DIN[26]``
     - 197.3 at Metal3
     - 213.1 from Metal3

The SRAM's wire adds 75 to the first net, 37% of the limit. The repair at
global route keeps 20% in hand, but the detailed route's repair acts only
on a net over 200, so nets leave routing anywhere below the limit. The
margin could not cover the SRAM's share in any case, which the fault
report puts at up to 41%.

Fix
---

The slice now lists its SRAM as a protected block (``flow/config/hst_slice.tcl``),
as the top lists the slice. Global route puts an antenna cell beside each
SRAM input and beside each gate that an SRAM output drives, and repairs
antennas once more on its final routes. Inputs tied to a constant get none,
at either level, because each has a tie cell of its own beside its pin.
The slice takes 464 such cells and the top 588.

Both levels were built from synthesis in an empty folder at ``6f998d0``,
and the top's stages from the clock ECO on ran again at ``3adbcf4`` and
``a8609cc`` (below). The sign-off figures of the slice of ``b5d2931`` are
those recorded for its layout in ``grade150_builds.rst``; its other figures
are from the rebuild here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice of ``b5d2931``
     - Slice of ``6f998d0``
   * - Antenna cells, all
     - 257
     - 640 (464 beside the SRAMs)
   * - Strict deck on the GDS
     - 4 gates over 200
     - 0 (392 s on four threads)
   * - Route
     - 8 router markers after two clean-up rounds, which sign-off's DRC
       does not find; two antenna rounds
     - 0 markers, no clean-up round; one antenna round
   * - Cell area
     - 298,752 um2
     - 301,013 um2
   * - Sign-off, ``hst_slice`` and ``hst_slice_150``
     - ``SIGNOFF PASS`` at both grades (29 passed)
     - ``SIGNOFF PASS`` at both grades (29 passed)
   * - Setup at 7.272 ns and 6.666 ns (sign-off)
     - +0.734 ns, +0.128 ns
     - +0.690 ns, +0.084 ns
   * - Hold (sign-off)
     - +0.033 ns
     - +0.045 ns
   * - Power at 7.272 ns and 6.666 ns (sign-off)
     - 19.788 mW, 21.476 mW
     - 19.792 mW, 21.482 mW
   * - Wire length
     - 936,302 um
     - 933,318 um

Top
---

The top was built again from synthesis on the new slice's views. It puts
588 antenna cells beside the slice pins and the gates that they drive. Its
clock ECO stage kept both strips' segments this time (north +0.132 ns and
south +0.095 ns from its target, where a pair would have left them 0.184
and 0.145 ns early) and split the north tap's net as before::

    target slow  2.287 ns: slice pins plus 1.657 ns, the middle of the view's 1.408 to 1.907 ns
    strip  north registers at 2.419 ns, +0.132 ns off the target, 4 stages, kept: the pair's 0.315 ns would leave it -0.184 ns off
    strip  south registers at 2.382 ns, +0.095 ns off the target, 12 stages, kept: the pair's 0.240 ns would leave it -0.145 ns off
    split  clock_north_net: 10 loads, 5 on the twin clock_north_twin

The first top of this build failed the rule check with 94.8% of its
clock above the leaf level on Metal4 and Metal5. The split tap's net and
its twin's came out of the ECO's route with 427 um of TopMetal2 and 842 um
of Metal3, which only the signal layers allow, so the router had taken
them for signals::

    clock wire above leaf Metal2 1171 um, Metal3 2635 um, Metal4 19989 um, Metal5 57076 um, TopMetal1 15 um, TopMetal2 427 um
    upper clock share 94.8% on Metal4 and Metal5, at least 95.0%

The ECO's incremental route now gives signals the clock layers, since every
net that it routes is a clock net above the leaf level, and gives the level's
range back before detailed routing (``3adbcf4``). With signals held to the
clock layers through detailed routing as well, the router stopped on a
TopMetal1 guide of another net (DRT-0155). The stage ran again on the same
routed top, and the low-layer wire on the upper clock went from 4,248 to
2,921 um.

Sign-off of that top then failed at 6.666 ns on one output port::

    fail output_setup/func/slow_1p08V_125C: -0.027391 ns (at least 0), u_sequencer.lt_phase[1]$_DFFE_PN0P_/Q to lt_phase[1]; 1 of 98 endpoints miss, by 0.02739 ns in all

The path runs through ``hold12517``, a ``sg13g2_dlygate4sd3_1`` of 0.884 ns
at slow that hold repair at global route had put on it, while its hold at
fast had 0.527 ns to spare. With both strips kept, this register's clock
comes 0.10 ns after the reference register at the level's mean arrival,
which the port budget counts from. A timing ECO stage (``flow/timing_eco.tcl``, ``a8609cc``) now
runs after the clock ECO. On the extracted routed top it gives each delay
cell on a path under 0.1 ns of setup at slow the longest shorter delay cell
that keeps 0.1 ns of hold through it at fast, swaps it in place (the
shorter cell fits inside the old one) and routes its nets again::

    paths  1 at slow_1p08V_125C under 0.100 ns of setup
    cell   hold12517 on lt_phase[1]: sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1, setup +0.056 to +0.396 ns, hold through it +0.356 ns
    swapped           1
    antenna nets      0
    route markers     0

The flow's own timing reads that path 0.083 ns better than sign-off, so the
stage's margin of 0.1 ns is what caught it. The finish, stream and every
check below ran on the layout of ``a8609cc``.

.. list-table::
   :header-rows: 1

   * - Check
     - Top of ``b0579c1``
     - Top of ``a8609cc``
   * - ``hst_top``, 7.272 ns
     - ``SIGNOFF PASS``, +0.789 ns, hold +0.039 ns, 113.14 mW
     - ``SIGNOFF PASS`` (30 passed), +0.660 ns, hold +0.045 ns, 106.45 mW
   * - ``hst_top_150``, 6.666 ns
     - ``SIGNOFF PASS``, +0.183 ns, 115.65 mW
     - ``SIGNOFF PASS`` (30 passed), +0.054 ns, 115.74 mW
   * - Flat timing, spread at slow and fast
     - 0.532 ns, 0.279 ns
     - 0.547 ns (2.149 to 2.696 ns, the top's registers 2.255 to 2.594 ns),
       0.275 ns
   * - Flat timing, setup at 7.272 and 6.666 ns, hold
     - +0.720 ns, +0.114 ns, +0.037 ns
     - +0.690 ns, +0.084 ns, +0.045 ns
   * - Clock above the leaf level on Metal4 and Metal5
     - 95.2%
     - 96.4%
   * - Strict antenna deck on the GDS
     - not run
     - 0 gates over 200 (1,403 s on four threads)

The rule check of the slice (96.1%), the reserved lines in both layouts
and abstracts, the floorplan check (slice 47.6%), scan shift on the routed
netlists (``clk_core`` chains 1,013 to 1,015 flops) and the four-state runs
on the routed netlists pass, each catching its planted fault, as does flat
timing. ``make views`` passes on both levels: 84 of 84 port-group figures
agree within 1 ps at each grade, and its planted corner, lines and
reference faults are caught at 150 MHz.

The top's power at 7.272 ns reads 6.69 mW lower than on ``b0579c1``, while
at 6.666 ns it is 0.09 mW higher. The cause was not looked into.

Pictures of the routed layouts, drawn by ``flow/picture.py``:
``runs/hst_slice_6f998d0_final.png`` and ``runs/hst_top_a8609cc_final.png``.

Not run
-------

The strict deck was not run on the top of ``b5d2931``, which was not built
here, nor on the layouts of the earlier releases. The ``--release`` runs and
``make path-report`` were not run on these layouts, and no clean checkout
of ``a8609cc`` was built.
