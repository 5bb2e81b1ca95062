Near-field blanking ECO on the routed top
=========================================

Two series of runs are recorded here. The first transplanted the change of
the first specification as whole cones and did not route. The second, after
review row B1 changed the lane rule, made the change small enough to route
clean. The second series comes first.

Second series: a small change
-----------------------------

The lane now replaces each blanked output by -2^27 as it registers the
slice's pair, and corrects the ambient's upper ten bits at the hand-over.
The change touches the lanes' input registers, the ambient, one flag a lane,
two registers of the fit unit and the register file's read data: 275 changed
registers and 58 new ones (``eco/changed_registers.txt``, which
``eco/eco_cones.py --write-registers`` derives and every run checks). The
patched top synthesizes to 19,629 cells.

The transplant changed in four ways, each from a cause seen in the placed
timing of the first series and of the trial runs below:

- Nets are matched by function. Every net of both netlists is simulated on
  8,192 random patterns from the same leaf values (register and macro
  outputs, ports), and a patched net whose signature equals a routed net's
  is taken from the routed top without walking its cone. The changed
  registers themselves are found the same way.
- A changed register keeps its routed cone where it still serves. Walking
  down from D, a routed gate of the patched gate's family whose output feeds
  only that cone is kept, and only its inputs that differ are followed or
  rewired. A routed NAND2 whose patched twin is a NAND3 keeps its late input
  and takes an AND2 on the least buffered one. The outputs of kept gates are
  left out of the matching, since their function changes.
- Each new gate takes the buffer-tree tap that the gate it replaces used.
  The lanes' ``ro_valid`` tree is a chain of ten buffers, and in the first
  trial the new gates joined its last taps and missed setup by 1.8 ns.
- Each new flop sits at the middle of a clock leaf of its own unit, and its
  gates settle around it. In the first trial a lane's copy of ``BLANK``
  joined a TDC leaf 1.5 ns earlier than its lane and broke hold. A leaf
  already at the fanout limit of 8 gets a copy of its buffer on the same
  net one level up, so that no frozen flop moves: a trial that put 9 flops
  on one leaf failed sign-off's fanout limit (17 loads on two leaves).

.. list-table::
   :header-rows: 1

   * - Figure
     - First series
     - Second series
   * - Registers in the list
     - 409
     - 333 (275 changed, 58 new)
   * - Gates created by the transplant
     - 3,867
     - 763
   * - Routed gates kept with new inputs
     - 0
     - 476 (291 pins rewired)
   * - Cells added at placement, repair included
     - 3,911
     - 876 (8 of them copies of full clock leaf buffers)
   * - Cells swept
     - 3,909
     - 52
   * - Nets touched
     - 5,911
     - 1,442
   * - Placed setup at slow (placement parasitics)
     - -6.523 ns
     - -0.030 ns after repair of the new cells only

Route attempts of the second series, each from the same placed ECO:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What was done
     - Router violations by iteration
     - Outcome
   * - 4. Held, with nets freed
     - Untouched nets held as fixed shapes, as attempt 3, but the 3,392
       untouched nets with a Metal1 to Metal3 wire within 1.5 um of a new
       cell or a rewired pin are freed and routed with the touched ones
     - 15,466, 9,274, 8,832
     - Stopped in the fourth iteration; the held shapes still block pin
       access
   * - 5. Global route of every net
     - As attempt 2: the untouched nets keep their wires, and the detailed
       router takes up only the nets without one (track assignment of 6,282
       and 8,573 wires)
     - 6,332, 1,617, 1,516, 1,203, 1,106, 1,054, 1,026
     - Stopped after the seventh iteration; the new pins sit under old wires
       that the router does not move
   * - 6. Global route of every net, nets freed
     - Attempt 5 with the nets of attempt 4 freed
     - 11,727, 679, 442, 11, 3, 3, 0
     - 0 markers, 23 antenna nets (``make -f eco/eco.mk`` runs this)

Attempt 6 was repeated with the clock nets kept out of the freed set
(attempt 7: 11,704, 809, 485, 74, 57, 56, 56, stopped), because the rule
check of attempt 6's layout found only 94.8% of the clock above the leaf
level on Metal4 and Metal5. The run of record frees the leaf nets, which
reach the new flops' neighbours, and keeps the nets above them: 11,153, 726,
435, 31, 10, 8, 8 and 0 violations, with 23 antenna nets.

A trial sign-off of attempt 6's layout failed equivalence on the nine
``BLANK`` register bits and two read-data bits. The decode of ``BLANK``'s
unused address had matched a routed net that differs from it only at other
addresses, which 8,192 even patterns never set. The signatures now run on
98,304 patterns, a third of them with each leaf set at 1/8, 7/8, 1/32 or
31/32, and the same simulation of the trial layout against the patched
netlist finds 10 of the 11 registers.

The antenna nets are repaired in a session that reads the route back from its
DEF. ``repair_antennas`` stopped on signal 11 there (with 5 iterations, with
1, and after a fresh global route), so ``eco/eco_antenna.tcl`` places a diode
beside each pin of the report as the repair would, and routes those nets
again: 23 nets, 40 diodes, 0 antenna nets and one Metal2 spacing marker
between a diode's pin and a frozen net, which two rounds around the marker
did not clear. The marker rounds now move a diode of the ECO on a marker's
net 5 um west first.

The routed top then missed setup by 0.112 ns at slow after extraction (the
``ro_index`` compare into a kept NAND2 whose released output wire is 510 um
long). ``eco/eco_timing.tcl`` extracts in a session of its own, because
extraction drops the router's patches and the router then stops on them
(DRT-1010), and sizes up the ECO's own gates on every path within 0.05 ns:
15 cells in one round gave +0.151 ns on the extracted wires.

A trial sign-off of the first layout of record failed equivalence on
``BLANK`` bit 8, whose write enable had matched a net that differs only when
the second byte strobe is low. The transplant now proves each match on every
assignment of the leaves where both cones have at most 20 (``e1d68c5``). The
ECO of that commit, in a scratch folder, passed equiv, rtl, gatesim, LVS and
frozen, but its stages reported router markers to the end: 6 after the
antenna stage and 2 after the timing stage, with one antenna net (ratio
271.84 against 200 on Metal3, at an input of the ECO) that the timing
stage's new routes had made. Sign-off's routing group read 0 shorts and 0
violations in the same layout: the router's report comes from its last pass
and named two Metal2 shorts between ``copy_blank[1]`` and ``_07480_`` at x =
2,660.16 um, y = 1,314.18 um, where the written layout holds only
``copy_blank[1]``'s Metal3 crossing ``_07480_``'s Metal2. Two changes
followed (``ba8b7f4``):

- Each stage counts markers with the router's checker (``check_drc``) on the
  routed block after its last route, and the marker rounds start from that
  count.
- The timing stage runs the antenna stage's diode rounds (the same
  procedure, now shared in ``eco/eco_clean.tcl``) on the nets that its
  routes leave over the ratio, then the marker rounds.

The ECO run from the same transplant then gave, by the checker, 4 markers
after the antenna diodes and 0 after one marker round (where the router's
last pass still counted 4), 1 antenna net after the timing stage's route,
and 0 markers and 0 antenna nets after one diode on it. Its layout is
release 1.4's (``runs/eco_blanking.rst``).

First series
------------

The ECO takes the released routed top (``build/hst_top/final.def``, the
top of ``final.odb`` 4245f82b) and gives it the function of the blanking
patch. ``eco/eco.mk`` patches a copy of the sources, synthesizes the
patched top with ``flow/synth.tcl`` exactly as the release was, and runs
``eco/eco_blanking.tcl`` on the routed top read from its DEF. That script
dumps the routed connectivity, and ``eco/eco_cones.py`` walks the fan-in
cone of every register in ``eco/changed_registers.txt`` through the patched
netlist back to leaves that exist in the routed top (register outputs,
ports, slice pins and tie cells). A cone gate whose cell family and input
sources match a routed gate is taken from the routed top; every other gate
is created. The script then places the new cells with every other cell
locked, joins each leaf to the nearest copy of its net with room under the
fanout limit of 8, sweeps the gates that fed only the old data pins, hangs
the new flops on the clock leaves and reset nets that serve their
neighbours, links each into the scan chain of a flop on its clock leaf, and
routes.

You can run it from a clean checkout with ``make -f eco/eco.mk
eco-blanking`` once the released top exists (``ECO_BUILD`` defaults to
``build/hst_top_eco``). The runs below were made by hand with the same
scripts and environment, each in a scratch folder of its own, from a copy of
the released top and slice views.

The change
----------

The patched top synthesizes to 19,516 cells and 3,876 flops (release 1.3:
19,374 and 3,854). The transplant is the same in every attempt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - Registers in the list
     - 409 (387 changed, 22 new)
   * - Cone gates in the patched netlist
     - 5,318
   * - Taken from the routed top
     - 1,451
   * - Gates created
     - 3,867
   * - Flops created (scan flops ``sg13g2_sdfrbpq_1``)
     - 22
   * - Buffers added for the fanout limit
     - 22
   * - Cells added, in all
     - 3,911
   * - Cells swept (dead gates of the old cones)
     - 3,909
   * - Start cells moved or resized
     - 0
   * - Nets touched (new, changed or losing a pin)
     - 5,911
   * - Scan links made
     - 22

Each peak lane's first ``best`` bit brings 339 new gates, since the search
start and the forced odd pick reach the comparator and every mux of the
lane. Structural matching finds most of the comparator's gates in the routed
top, but ABC restructured the lane module as a whole, so most of the lane's
select logic comes out new.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What was done
     - Tool's lines
     - Outcome
   * - 1. DEF, incremental global route
     - The routed top read from ``final.def`` (technology, cell and slice
       LEF), ``global_route -start_incremental`` before the edits,
       ``odb::dbWire_destroy`` on each touched net,
       ``global_route -end_incremental -allow_congestion``, then
       ``detailed_route``
     - No DRT-1010 and no DRT-1231. The incremental global route took
       7.5 minutes and ended with ``[WARNING GRT-0115] Global routing
       finished with congestion``. The first detailed-route iteration left
       ``Number of violations = 21400`` (2,678,105 um of wire, against
       2,284,077 um at the release's global route)
     - Stopped after the first iteration to free the machine for the
       other two, since it routed the whole top with worse guides than
       attempt 2
   * - 2. DEF, global route of every net
     - As attempt 1, but a plain ``global_route -allow_congestion`` after
       the edits gives every net a fresh guide; the untouched nets keep
       their wires in the database
     - No DRT-1010 and no DRT-1231. The router reroutes the whole top
       (2,253,582 um of wire after the first iteration). Violations by
       iteration: 17,740, 4,051, 3,958, 3,314, 3,074, 2,972, 2,851 and
       2,795, the last 2,408 Metal2 shorts and 331 Metal2 spacing
     - Stopped by hand during the ninth iteration, at 2,795
       violations, the best figure of the three. No database was written
   * - 3. DEF, untouched nets held
     - As attempt 2, but before the global route each of the 19,135
       untouched routed nets is turned into a special net whose wires are
       fixed shapes (603,396 rectangles), so that only the 5,911 touched
       nets are routed. The held nets' own DEF wiring is spliced back
       afterwards (``eco/eco_splice.py``)
     - ``19135 nets held as 603396 fixed shapes``, 661,193 um of new wire.
       Violations: 21,585 after the first iteration, 13,403 after the
       second, mostly Metal2 shorts and spacing (6,107 and 4,370)
     - Stopped after the second iteration: with every old wire fixed, the
       new cells' Metal2 pin access under the old wires cannot be cleared

The runs used these scripts before two edits that change no result: an
unused variable and an always-true test were dropped from
``eco/eco_blanking.tcl``, and ``eco/eco_cones.py`` now creates a new
flop's output net only once (its edits came out byte for byte the same on
the dump of attempt 2).

Reading the routed top from its DEF removes the read-back fault of the
earlier ECO stage: none of the three runs met DRT-1010 (a non-orthogonal
wire read back from a saved ``.odb``) or DRT-1231. The remaining fault is
the size of the change. The 3,889 new cells are legalized into the free
sites next to their cones, where the released routes already cross, and the
router converges far more slowly than on the release's own route (7,305,
824, 567, 4 and 0 violations).

Held-net shapes: the Tcl binding of the wire decoder cannot return the
offsets of a patch (``RECT``), so each patch is held as a cross of 0.72 um
arms around its point, which covers every patch in the released DEF (at
most 0.715 um long, wire-wide). This blocks more than the patch itself.

Timing of the placed change
---------------------------

Before routing, the placed ECO was timed with placement parasitics
(``estimate_parasitics -placement``) beside the released top timed the same
way. Hold is unchanged, and setup fails by 6.5 ns at slow in every peak
lane.

.. list-table::
   :header-rows: 1

   * - Placement estimate
     - Released top
     - ECO, placed
   * - Setup, slow
     - +0.118 ns
     - -6.523 ns (TNS -1,590.8 ns)
   * - Hold, slow
     - +0.318 ns
     - +0.318 ns
   * - Setup, fast
     - +1.658 ns
     - +1.633 ns
   * - Hold, fast
     - +0.101 ns
     - +0.101 ns
   * - Slew and capacitance misses
     - 0 and 0
     - 5 and 2

The worst path runs from ``g_peak[0].u_peak_lane.pair_index[7]`` through
the new start compare and the lane's replace select into ``best[18]``::

    6  0.19 pF  1.15 ns  pair_index[7]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    3  0.28 pF  1.74 ns  g_peak[0].u_peak_lane.cell_1668/Y (sg13g2_inv_1)
    3  0.20 pF  1.05 ns  eco_blank_45/X (sg13g2_buf_1)
    1  0.22 pF  1.86 ns  eco_blank_657/Y (sg13g2_nand2b_1)
       -6.52 ns  slack at best[18]/D

Minimum-size gates drive wires of about a millimetre. Each new gate starts
at the mean of its neighbours, and the compare against the frame copy of
BLANK ties all four lanes' cones to the same nine flops, so the cones are
drawn towards each other and away from their lanes. The released top had
its own setup repaired at placement, after the tree and at global route
(-0.722 ns to -0.051 ns at global route); the ECO repairs nothing.

Not done
--------

- No repair of the new cells (sizing and buffering with every start cell
  held by ``set_dont_touch``) and no timing-driven placement of them. The
  setup miss above must be closed before any route is worth finishing.
- No attempt spreads the new cells, for example by a lower density near
  the peak lanes or padding around the new gates.
- Functional equivalence of the ECO netlist against the patched netlist
  was not run. The structural match takes a routed gate only where its
  cell family and input sources equal the patched gate's, and buffers and
  delay cells count as wires.
- The scan chains were not traced after the links were made, so the chain
  lengths after the ECO are not known. Each new flop follows the nearest
  chained flop on its own clock leaf.
- No GDS, extraction or sign-off of an ECO layout, since none routed clean.
