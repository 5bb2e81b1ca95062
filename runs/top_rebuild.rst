Top rebuilt on the slice's corrected views
==========================================

The top was rebuilt by ``make top-backend`` from synthesis, on the slice's
views written without driving cells and with sign-off's capacitance scale.
This record follows the runs in order; each names the commit it ran at.

What changed ahead of the rebuild (``21b9ae3``)
-----------------------------------------------

- Capacitance scale. Sign-off extracts once with the kit's nominal rules and
  times the slow corner on 1.12 times that capacitance and the fast corner
  on 0.88 times it. The flow now does the same: the top's estimates take
  the scale per corner (``flow/rc_top.tcl``), and both levels' final SPEFs
  carry it. On the routed slice of record the flow then read setup
  -0.028 ns and hold -0.017 ns, sign-off's own figures.
- Slice feeds. Each slice's clock feed gains or loses one delay stage at a
  time, timed after legalization, until its pin lies within half a stage of
  its target. The one-shot count of the first rebuild had left the pins
  0.07 to 0.34 ns late.
- ``rtl/hst_peak_lane.sv``: the pair index loads only with valid readout
  data (the routed netlist's four-state run had shown ``scan_out[8]``
  unknown). Top bench, coverage and mutants pass.

Run 1 (``21b9ae3``): stopped in an antenna round
------------------------------------------------

::

    placement      setup -0.043 ns, TNS -0.072 ns (ideal clocks)
    tree           setup -0.054 ns, hold +0.094 ns at fast; slices'
                   pins 1.392 to 1.473 ns ahead of the registers, target 1.40
    global route   0 overflow; setup -0.119 ns; 52 antenna nets left
    detailed route 0 markers after the first pass (15 min)
    antenna round  51 nets, 106 diodes; the third iteration then ran for
                   over 40 minutes on one tile, on one thread

The run was stopped. The global-route stage now repairs antennas once more
on its final routes at a level with hardened blocks (``714dfd1``); the
slice runs the same commands as before, and its global-route database came
out byte-identical.

Run 2 (``714dfd1``): routed clean, signed off
---------------------------------------------

::

    global route   0 overflow; setup -0.091 ns; 0 antenna nets
    detailed route 0 markers (14.5 min); one antenna round, 9 nets,
                   10 diodes; 0 markers and 0 antenna nets after it
    finish         setup -0.422 ns, TNS -1.777 ns at slow; hold +0.047 ns
                   at fast

The worst paths end at the result buffer's clock-gate enables: a
``sg13g2_nor2_1`` drives 140 fF with a 1.74 ns slew into
``u_result_buffer.g_word[15].u_gate`` (14 endpoints). Global routing had
read the same path at +0.37 ns: on the top's long nets the extraction
reads up to 80% more capacitance than the global-route estimate.

Flat timing (``scripts/flat_timing.tcl``, run by hand on this layout)::

    func     slow  setup worst slack   -0.422 ns
    func     slow  hold  worst slack   -0.072 ns
    func     fast  hold  worst slack   -0.103 ns
    clk_core slow  top register          3761 sinks 2.404 to 2.806 ns
    clk_core slow  u_slice0 SRAM            8 sinks 2.070 to 2.416 ns
    clk_core slow  u_slice0 register     1448 sinks 2.166 to 2.724 ns
    clk_core slow  insertion 2.042 to 2.806 ns, spread 0.764 ns over 9585 sinks
    clk_core fast  insertion 0.903 to 1.312 ns, spread 0.410 ns over 9585 sinks

The spread at slow is bounded by the slice itself: inside one slice the
arrivals run from 2.070 ns at its SRAM pins to 2.724 ns at its latest
register, 0.654 ns.

The hold misses were first read as the slices' fast views being too
optimistic at ``ro_data1``: timed on the views, the same paths had up to
0.595 ns more hold slack. That reading was wrong. The worst flat misses are
on nets that carry no parasitics in the flat run: a slice sends some bits
twice (``ro_data1[26]`` and ``ro_data1[27]`` from one register, and
``ro_valid``), so two of its ports and the top's two nets are one net in the
flat design, and neither level's SPEF annotates it. The slice's own 240 fF
of wire on that net is then left out, and the path reads 0.38 ns fast. The
views had it right. ``scripts/flat_timing.tcl`` now fails on any net with
loads that carries no parasitics, and ``scripts/merge_port_nets.py`` joins
the two levels' networks for the 12 such nets (coupling capacitance taken
to ground). With them, ``make flat-timing`` on the same layout reads::

    func     slow  setup worst slack   -0.422 ns
    func     slow  hold  worst slack    0.097 ns
    func     fast  hold  worst slack   -0.017 ns
    clk_core slow  insertion 2.042 to 2.806 ns, spread 0.764 ns over 9585 sinks

The hold miss left is the slice's own, at an SRAM address pin in each
slice.

Run 3 (``1a7c661``, ``ac7d4a2``): tree-stage repeaters, taken out
-----------------------------------------------------------------

A 400 um wire limit and a 1.0 ns slew limit for ``repair_design`` at the
tree stage, and hold targets at the slices' outputs there (1,030 hold
buffers, sized from the wrong reading above), left setup at -0.181 ns after the tree and -1.255 ns at the peak
lanes before repair at global route, whose repair then stopped::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
    (214, 180) usage=65535 limit=3100

Both changes were taken out again (``06d6317``); the hold targets moved to
the ECO stage.

Sign-off of run 2
~~~~~~~~~~~~~~~~~

``signoff run -j 4 --record signoff/hst_top.toml`` on the ``714dfd1``
layout (62 minutes, DRC 3,698 s) ended ``SIGNOFF FAIL`` with 26 groups
passing, among them DRC, LVS, routing, IR drop, clocks, crossings,
gatesim, equiv, mutants and power (103.36 mW). The flow's figures and
sign-off's now agree: setup -0.42235 ns at the same clock-gate enable. The
other items:

- ``antenna``: the design has no antenna violation; the group failed on the
  pending row that said it had one, which was removed (``ac7d4a2``).
- ``electrical``: one pin over, ``g_lane[3].u_lane.ts_valid`` at 309 fF
  against 300 (antenna diodes count as capacitance).
- ``levels``: the slice's run is older than the change in
  ``rtl/hst_peak_lane.sv``, which is part of both levels' sources, so the
  slice's sign-off must be run again.
- ``slack``: the clock-gate enables above, and the test-mode reset path.

Run 4 (``06d6317``, ``95055e9``): the ECO stage at the top, not kept
--------------------------------------------------------------------

The ECO stage ran on the routed top of run 2. On its own extraction it read
sign-off's figures (setup -0.422 ns), resized 9 cells on the clock-gate
enables (-0.188 ns left there), inserted 8 buffers for the one capacitance
pin and 506 hold buffers for the targets at the slices' outputs (from the
wrong reading above; they are out of the stage now), dropped
every wire and routed the top again from its guides. Its incremental global
route finished with congestion. The first try left 30 antenna nets, and the
router refused the repaired guides in the antenna round (DRT-0352). With the
antennas repaired on the global routes first, the route ended::

    after repair and routing, extracted
    setup  slow  worst slack  -2.500 ns, TNS -244.832 ns
    hold   fast  worst slack  -0.017 ns, TNS   -0.025 ns
    DRC markers       15
    antenna nets      0

The worst paths, from ``u_fit.lane[0]`` into the fit's result word, ran
through buffers on detours around the congested peak lanes. The layout of
run 2 stays the top of record, and the ECO stage is out of the chain again.

Sign-off of run 2, of record
----------------------------

The slice's sign-off was run again at ``95055e9`` (``signoff run -j 4
--record signoff/hst_slice.toml``, same layout as before): ``SIGNOFF OPEN``,
26 groups passing, with the earlier figures (setup -0.028 ns, hold
-0.017 ns, SRAM data pin slews, 407 ps clock slew). The top's was then run
again on the ``714dfd1`` layout at ``5cda27d`` (``signoff run -j 8 --record
signoff/hst_top.toml``, 49 minutes, DRC 2,755 s)::

    SIGNOFF FAIL hst_top (not signed off): 27 passed; failed: electrical;
    open: slack, levels

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   25 of 28 items passed
          capacitance/func/slow_1p08V_125C: 1 pins over;
          worst g_lane[3].u_lane.ts_valid$_DFF_PN0_/Q 309 fF (at most 300)
    OPEN  slack        setup -0.422 ns at the clock-gate enables; recovery
                       -6.671 ns in shift and capture on the core reset
    OPEN  levels       build/signoff/hst_slice/report.json says OPEN

The capacitance pin failed rather than stood open because its pending row
(``hst_top:electrical``) was written while the run was going; it stands
now. Own checks on the same layout (``make -k own-checks
NETLIST_STAGE=final`` and ``make flat-timing``): scan shift passes all 11
chains at the top and both in the slice; the four-state run of both routed
netlists finds no unknown output after reset; the rule check reads 91.0% of
the upper clock on Metal4 and Metal5 and 3 padding violations at the top
(10 in the slice); the floorplan check passes the outline and channels and
fails the slice's utilization (48.3%) and padding; flat timing fails as
above; each caught its planted fault.
