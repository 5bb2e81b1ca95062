Seoul-HST histogram engine: design review
=========================================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added cases P1 to P5. Each row gives the failing case as it stood in the
plan, its severity, the change made, and the test or run that covers it. A
row stays open until that test or run exists and passes, and the status
column names the run that closed it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 14 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - With the laser p quarters late and a fixed TDC reference, a photon at
       T = 156 ps falls in coarse bins 0, 0, 1, 1 in sub-frames 0 to 3. With
       f = 4c + p these land in fine bins 0, 1, 6, 7, two clusters with a gap,
       and the fitted position errs by up to 213 ps, non-monotonically.
     - high
     - f = 4c + q with q = 3 - p. The lane register attaches q and the bank
       map uses it. The constant 187.5 ps offset goes into calibration.
     - ``model/r1_sweep.py``; bench run ``test=r1_sweep``
     - closed, ``r1_sweep`` passes at ``7d100e9``
   * - R2
     - The fits of local zone 3 run about 1,040 to 1,120 cycles after readout
       starts, possibly after the next frame has started. A threshold,
       offset or gain written for frame N+1 then applies to four zones of
       frame N, and a live frame counter labels them N+1.
     - medium
     - A frame copy of ``THRESHOLD``, taps, offsets, gains and frame number is
       loaded at readout start, and the fit unit reads only the copy.
     - bench run ``test=config``
     - closed, ``config`` passes at ``7d100e9``
   * - R3
     - Three hits on bin 20 in frame N leave a forwarding register holding
       (bin 20, 3). Readout clears the word, and the first hit on bin 20 in
       frame N+1 matches the old entry and writes 4 instead of 1.
     - medium
     - Each forwarding entry has a valid bit that ages one stage a cycle.
       Entries are invalid when no hit was written and at readout start.
     - bench run ``test=forward``; assertion in the bank pipeline
     - closed, ``forward`` passes at ``7d100e9``
   * - R4
     - A row is 9 Metal5 tracks and the reserved lines repeat every 4, so a
       stock via stack at every rail lands on reserved tracks or leaves rails
       floating, at both levels.
     - high
     - Vertical Metal4 straps tie all rails of a net. Via4, TopVia1 and
       Metal5 stripes sit only in the legal windows between reserved lines.
     - reserved-track report of the flow; signoff grid and ir
     - closed, the routed top's sign-off run at ``cacef77`` (layout of ``8ac1cf8``) passes its grid and ir groups, and the rule check finds no shape on a reserved track at either level (``runs/rules_hst_top.txt``)
   * - R5
     - In an 850 x 1,290 um slice at 48%, band C would carry about
       302,000 um2 of cells in 425,000 um2, about 70%.
     - medium
     - Band heights follow the cell split, and band C stays at or below
       about 60%.
     - floorplan check, utilization per band from the placed slice
     - closed, band C at 55.6% in the routed slice at ``3cad570`` (floorplan check)
   * - R6
     - A hit taken in the last guard cycle writes about 6 cycles later, but a
       readout started one cycle after the guard reads and clears the first
       words 3 to 6 cycles later. The hit lands in a cleared word, and a hit
       write can meet a clear.
     - medium
     - The hit gate closes at the end of the last guard and readout starts a
       fixed ``DRAIN`` of 10 cycles later. Later hits are dropped and
       counted.
     - bench run ``test=guard``
     - closed, ``guard`` passes at ``7d100e9``
   * - R7
     - ``presetn`` asserted during a write clears the held address and data
       while the core is one edge from decoding them. A core reset during a
       read clears the read data before the slave samples it.
     - high
     - The held address, data, strobe and write registers and the core's
       read-data register are hold-only, loaded only at their handshake step.
     - bench run ``test=apb_reset``
     - closed, ``apb_reset`` passes at ``7d100e9``
   * - R8
     - With a request raised at 0 ns and ``core_rst_n`` low from 2 to 22 ns,
       the core executes the write at about 52 ns while the slave's lagging
       copy of the reset answers ``apb_pslverr``.
     - medium
     - Only an access that starts while the copy is set gets an error. A
       raised request is always served once the core's reset ends. The copy
       is not reset by ``presetn``.
     - bench run ``test=core_reset``
     - closed, ``core_reset`` passes at ``7d100e9``
   * - P1
     - With ``GUARD`` 4 and a TDC latency of 10, hits from the last six
       cycles of one window arrive in the next window and are credited with
       the next sub-frame's q. Fine bin 83 becomes 82 and nothing is counted.
     - high
     - The next window opens only when max(``GUARD``, ``LATENCY``) cycles have
       passed since the previous one closed. Hits in the gap are dropped and
       counted.
     - bench run ``test=guard``
     - closed, ``guard`` passes at ``7d100e9``
   * - P2
     - With ``WINDOW`` 5 and ``GUARD`` 8 in continuous mode, the next readout
       can start 62 cycles after the previous one ends, while zones 11 and 15
       are still being fitted. They take the next frame's copy, and the room
       check ignores them, so 18 words can be due for 16 places.
     - medium
     - A frame starts only after the previous frame's last result is in the
       buffer, and readout waits for an empty buffer.
     - bench runs ``test=config`` and ``test=stall``
     - closed, ``config`` and ``stall`` pass at ``7d100e9``
   * - P3
     - The slave's copy of the core reset is set asynchronously and steers
       the choice between a request and an error. Set near a ``pclk`` edge,
       it can be seen differently by the request and state flops, which hangs
       the bus or reports an error for a write that is executed.
     - medium
     - The copy passes through two more ``pclk`` flops without a set before
       the slave's logic reads it.
     - crossings check of signoff; bench run ``test=core_reset``
     - closed, crossings passes in the routed top's sign-off run at ``cacef77`` (layout of ``8ac1cf8``)
   * - P4
     - The output budget of 3.75 ns is measured from the flop, while the
       clock reaches that flop up to 5.1 ns after the ``clk_core`` pin. An
       integrator who reads the delays from the clock pin builds an interface
       that fails by 1.35 ns.
     - medium
     - Every port budget counts from the mean clock arrival at the port
       registers, and the interface requires the neighbours' clocks to arrive
       with the same latency. The timing views give the latency.
     - signoff timing (clocks and sdc checks)
     - closed, the slice's sign-off run at ``96cfee9`` and the top's at ``cacef77`` pass their sdc and clocks groups, and every ``func`` port budget meets at both corners
   * - P5
     - A write raises the request at 0 ns and ``presetn`` clears the request
       flop at 1 ns. The next core edge samples 0 and the write is lost,
       although the plan says it is executed.
     - medium
     - The request flop and the acknowledge synchronizer are reset only when
       both resets are asserted. Under ``presetn`` alone the handshake runs to
       completion.
     - bench run ``test=apb_reset``
     - closed, ``apb_reset`` passes at ``7d100e9``

The testbench found one more case, listed here because it breaks a rule of
the interface rather than a line of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 14 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - T1
     - An access whose access phase is sampled while the slave's own reset
       synchronizer still holds it after ``presetn`` is handed to the core,
       and handed over again once the slave leaves reset. A ``CTRL.ONCE``
       write then starts two frames. An answer cleared by ``presetn`` in the
       cycle it is presented is also repeated.
     - high
     - The slave admits no access while its reset is held, and
       ``apb_pready`` and ``apb_pslverr`` are reset only with the handshake.
     - bench run ``test=apb_reset``
     - closed, ``apb_reset`` passes at ``7d100e9``

Three cases concern what the block hands to the chip: the reference of the
port budgets, the order of the top's scan chains and the slice's Metal5
cover.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 14 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - E2
     - Sign-off and the SDC count every port budget from the mean clock
       arrival over all of a level's registers, but the integration notes
       give the mean of the port registers, as does the fix of P4. At the
       top the TDC capture registers arrive about 0.2 ns after the level's
       mean on the layouts of ``86119be``, so a view SDC or a chip clock tree
       built to the port registers' mean moves every TDC budget by about
       0.2 ns.
     - high
     - The view SDC writes out sign-off's reference for each corner. The
       integration notes give the level's mean arrival, and the port
       registers of each interface as an offset from it.
     - view check: the slack of each port group under the view SDC within
       1 ps of its slack under the sign-off SDC, at slow and at fast
     - closed, the view check of ``make views`` at ``56364ef`` passes at slow and fast (``runs/signoff_56364ef.rst``)
   * - E3
     - The top's scan inputs enter in the south strip and the slices'
       ``scan_in`` pins are on their south edges, while about 3,470 of the
       top's 3,761 flops sit in the north strip. With top flops ahead of
       each slice chain, a top flop drives each slice's ``scan_in``, which
       the equivalence checks compare against the RTL's port connection,
       and each chain crosses the row of slices twice.
     - high
     - The top's flops go after each slice chain, between the slice's
       ``scan_out`` on its north edge and the top's ``scan_out`` port.
     - the top's sign-off run (equivalence), and the scan shift check on
       the routed netlist with the new chain lengths
     - closed, the top's sign-off (equivalence) and the scan shift check at ``56364ef`` pass, chains of 955 to 957 flops (``runs/signoff_56364ef.rst``)
   * - E5
     - The slice's abstract keeps a solid Metal5 cover so that the top's
       router stays out of the slices. A cover that follows the real shapes
       would expose the slices' free Metal5 segments to the top's global
       router, which could route top nets beside slice wires with a
       coupling that neither level's extraction sees, and would open the top
       to chip routes other than the reserved lines.
     - medium
     - The solid cover stays, and a router reads it as the narrow wires it
       stands for (``DESIGNRULEWIDTH``). A separate check draws a line on
       every reserved track over each level's GDS and runs the kit's Metal5
       rules against the real shapes.
     - the router's check on a chip-level floorplan with lines on every
       reserved track, and the kit's Metal5 rules on each level's GDS with
       those lines
     - closed, ``make lines-check`` at ``56364ef`` passes at both levels and catches its planted faults (``runs/reserved_lines.rst``)

The near-field blanking of release 1.4 (``BLANK``) is an ECO on the
released top. The request's own findings (E1, E4) concern the ECO's form,
and rows B1 to B5 come from a review of the specification of the change,
worked through with concrete histograms, before any of it was built. Every
case uses 7 taps (1, 2, 3, 4, 3, 2, 1), ``GAIN`` 256, ``OFFSET`` 0 and
``THRESHOLD`` 16, a base zone of 4 counts in every bin, a target of 8 counts
at bin 300 and a near return of 400 counts in each of bins 0 to 5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 14 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - E1
     - The blanking change rewrites the fan-in of the peak lanes' best-bin
       registers, the fit unit's edge flag and the register read mux.
       Copying the new cones into the routed top leaves the old cones'
       gates dead, and they are swept. The frozen check's placement item
       compares every start cell, so each swept gate shows as removed. With
       only the added flops under except, the check fails, and an except
       pattern that matches no change fails it too.
     - high
     - The replaced cones' cells are named under except with the reason.
       Added cells are not, since placement does not show them. Cells
       removed is a goal and a figure of the record.
     - the ``hst_top_eco`` sign-off run, frozen group
     - closed: the frozen group of the ``hst_top_eco`` sign-off passes with the 52 swept cells named under except (``runs/eco_blanking.rst``)
   * - E4
     - ``make views`` builds views of the base levels only. Release 1.4
       would hand the chip the GDS, netlist, SPEF and Liberty of release
       1.3, without the new register, and chain lengths that no longer
       hold.
     - medium
     - Make builds and checks the ECO's top views apart from the base's,
       and the integration notes give the register and the new chain
       lengths.
     - ``make views`` with its view checks on the ECO's layout
     - closed by ``make -f eco/eco_views.mk eco-views`` on the ECO's layout, which ``make views`` now runs after the base's (``runs/eco_blanking.rst``); ``make views`` was not run whole
   * - B1
     - The ambient keeps the blanked return, so the target that blanking
       finds is reported invalid. Base zone with the target and the near
       return, ``BLANK`` = 9. The search correctly picks k = 300
       (y0 = 96, position 76,800). S is 67,216, so the ambient is 131
       instead of the 64 of the same zone without the near return, and
       A = 96 - 131 = -35. The result has valid 0 and amplitude 0. Without
       the near return the same target gives A = 32, valid 1, amplitude 32.
       This is the case the change is made for. A saturated bin 0, as in
       B3, raises the ambient to 1,343. ``THRESHOLD`` cannot make up
       for it, because it is one value for all 16 zones while the return
       differs from zone to zone, and because the amplitude stays 0 for any
       A <= 0. The specification's remark that the amplitude falls by
       R / 512 also holds only at ``GAIN`` 256.
     - high
     - Leave the blanked outputs out of the ambient. The cheapest form
       restarts S at the start pair, as the maximum already is, and keeps
       S >>> 9. In this case it gives ambient 63 and A = 33. The bias of
       ambient x ``BLANK`` / 512 is the same in every zone and is about one
       count here. An exact mean over the last 2^m bins, with 2^m the
       largest power of two not above 512 - ``BLANK``, gives 64 and A = 32
       at the cost of a shift of 0 to 9 places in the fit unit. Either rule
       keeps ``BLANK`` = 0 equal to release 1.3 and adds no cycle. The
       chosen rule, its cells and its cycles go into the specification.
     - bench case: base zone, target and near return at ``BLANK`` 9. It
       expects k = 300, position 76,800, valid 1 and an amplitude within
       one count of the 32 that the zone without the near return reports.
       The same zone at ``BLANK`` 0 must still report k = 3.
     - closed: blanked outputs enter the lane as -2^27 and the ambient is the unblanked sum over 512 (63, A = 33, amplitude 33, valid); the bench's B1 part and the model's assertion pass on the patched copy
   * - B2
     - A ``BLANK`` just past the return reports the filtered tail of the
       cover glass. Same zone, ``BLANK`` = 6, the first bin after the raw
       return. The filter carries the return 3 bins further, so y[6] =
       2,464 is the largest searched output. The result is k = 6, edge 1,
       position 1,536, valid 1, amplitude 2,333, which is the cover glass
       again. ``BLANK`` 7 and 8 give k = 7 (amplitude 1,133) and k = 8
       (amplitude 333). Only ``BLANK`` 9 reports the target. Nothing in the
       specification tells the user how far past the return ``BLANK`` must
       go, and a falling tail always lands on k = ``BLANK`` with the same
       flags as a real target there.
     - medium
     - State in the interface that ``BLANK`` must be at least the last bin
       of the near return plus floor((``TAPS`` - 1) / 2) + 1, which is 4
       bins past the return with 7 taps. State that an edge result at
       k = ``BLANK`` usually means that the search started on the falling
       tail and ``BLANK`` is too small. The slices filter before the lanes
       see any bin, so blanking cannot act on raw counts.
     - bench case: the same zone at ``BLANK`` 6, 7, 8 and 9. It expects
       k = ``BLANK`` with edge 1 at 6 to 8, and k = 300 with edge 0 at 9.
     - closed by the interface (Choosing ``BLANK``); the bench's B2 part passes on the patched copy
   * - B3
     - A saturated count in the blanked bins flags every result of the
       zone as saturated. Base zone with 70,000 hits in bin 0 (held at
       65,535) and the target, ``BLANK`` = 4. Outputs at 0 to 3 carry the
       saturated count (262,164 down to 65,595), and no searched output
       does. ``ro_sat`` is high during the zone, so the saturated flag is
       set on a result at k = 300 whose outputs were never clipped. A host
       that drops saturated results drops every zone with a strong cover
       glass return, the zones this change is for.
     - medium
     - Set the flag only when a saturated count enters an output at or
       above ``BLANK``. This is a raw bin at or above ``BLANK`` - 3 with 7
       taps. Otherwise keep the rule of release 1.3 and say in the
       interface that the flag covers the blanked bins as well.
     - bench case: bin 0 saturated, target at 300. It expects the flag
       clear at ``BLANK`` 4 and set at ``BLANK`` 3, where y[3] takes the
       saturated count through tap 0.
     - closed by the interface, which keeps the rule of release 1.3 for the flag; the bench's B3 part expects the flag set at ``BLANK`` 4 and passes
   * - B4
     - A real peak exactly on ``BLANK`` loses its fit. Base zone with
       40 counts added at bin 100 and 30 at bin 101 (outputs 244, 314, 304
       at bins 99 to 101). At ``BLANK`` 0 or 99 the fit gives D = 80,
       offset +96, position 25,696. At ``BLANK`` 100 the peak sits on
       ``BLANK`` with a smaller neighbour below, D is still 80, but the rule
       forces the edge flag and offset 0. The position is 25,600, which is
       0.375 bin (23 ps, 3.5 mm) off. A host also cannot tell this case
       from the falling tail of B2.
     - low
     - Set the k = ``BLANK`` flag only when y- >= y0, decided in the lane
       at the hand-over and registered, so it stays off the fit unit's worst
       path. With y- < y0 and y+ <= y0, D is at least 1 and Q at most 128,
       so the divider's input rule holds. The edge flag at k = ``BLANK`` then
       means a falling slope only. The cost is one 28-bit compare a lane.
       If it does not fit the ECO, state the loss of the fit in the
       interface instead.
     - bench case: the zone above at ``BLANK`` 100 expects position 25,696
       and edge 0 with the fix (25,600 and edge 1 without it). At
       ``BLANK`` 101 it expects k = 101, edge 1 and position 25,856.
     - closed by the interface, which states the lost fit; the bench's B4 part expects edge 1 and position 25,600 at ``BLANK`` 100 and passes
   * - B5
     - The stated reason for keeping every bin does not follow from the
       stated figures. The specification rejects the exact mean because
       it costs "more than the ECO can take". Its own figures are 2,300
       cells against 2,626 left, or 19,516 + 2,300 = 21,816 cells against
       the limit of 22,000, and 1,195 cycles against 1,200. The masked sum
       costs 730 cells and no cycle (20,246 cells) and is rejected for a
       bias of about one count in the case of B1. The rule that was kept
       has an error of 67 counts in that case.
     - low
     - Give the limit that actually decides, such as the free area in the
       north strip, or take the masked sum as in B1. Give the cell count
       and the frame report time of the chosen rule from a trial synthesis
       of the patched top.
     - trial synthesis of the patched top in the ECO's run record (cells
       at the top, below 22,000), and the bench's frame report time with
       ``BLANK`` set, at most 1,200 cycles
     - closed: the patched top synthesizes to 19,629 cells, and the bench measures a frame report time of at most 1,160 cycles with ``BLANK`` set

After B1 changed the lane rule, the specification was reviewed again from the
same three documents and the interface, with the rows above withheld. Rows C1
to C5 come from that review. It confirmed the B1 case (ambient 63, A = 33,
valid), the modulo ambient at ``BLANK`` 0, 1, 9, 255, 256, 510 and 511, the
value -2^27 below every output with signed taps, and D of at least 1 away
from ``BLANK``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 14 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - C1
     - The ambient divides the unblanked sum by 512, so it is low by
       ambient x ``BLANK`` / 512 and a zone without a target can read
       valid. Base zone with target and return, ``BLANK`` 320: k = 320 on
       the background (y0 = 64), ambient 23, A = 41, valid. A base of 4
       counts alone is valid from ``BLANK`` 120 at ``THRESHOLD`` 16 (the
       model's figure; the review gave 128, leaving out the floor and the
       lower outputs of bins 509 to 511).
     - medium
     - An exact mean needs a divider or a per-frame factor and a serial
       multiply in each lane (about 1,185 of the 1,200 report cycles),
       which the ECO does not take. The interface gives the condition
       and tells you to raise ``THRESHOLD`` by the share, and states that
       ``BLANK`` is meant for the first bins.
     - the interface, Choosing ``BLANK``
     - closed by the interface statement; the bias stays
   * - C2
     - A saturated cover glass return sets the saturated flag in every zone,
       although no searched output is clipped (return of 65,535 counts in
       bins 0 to 5, ``BLANK`` 9).
     - low
     - The interface states that the flag covers the blanked bins, as B3
       chose. Masking ``ro_sat`` per pair would cost a compare a lane and
       is left out of the ECO.
     - the bench's B3 case (flag set at ``BLANK`` 4)
     - closed by the interface statement
   * - C3
     - A flat background with no target above ``BLANK`` peaks at its first
       searched bin, a third cause of an edge at ``BLANK`` that the
       interface did not list (base of 4 counts, ``BLANK`` 9: k = 9,
       edge 1, A = 2, valid 0).
     - low
     - The interface lists the three causes and tells you to read the edge
       together with the valid flag.
     - the interface, Choosing ``BLANK``
     - closed
   * - C4
     - The core reset row did not name the peak lanes and the frame copy,
       so a reset in the middle of a frame had no stated outcome for the
       new state.
     - low
     - The row names them, with ``BLANK`` and its copies at 0, no result of
       the cut frame, and frame 0 first after release.
     - the bench's reset part of test=blank
     - closed in the interface
   * - C5
     - The plan's cell figure is the difference of two syntheses and gives
       neither the cells an ECO adds nor those it removes.
     - low
     - The ECO's run record gives the cells added, removed and kept against
       the cone analysis, beside the synthesized totals.
     - the ECO's run record
     - closed by ``runs/eco_blanking.rst``

150 MHz grade (release 2.0)
---------------------------

The request for the 150 MHz grade was reviewed before it was filed, which
gave rows G1 to G5. The grade's changes to the specification and the
interface were then read against the request and the requirements by a
reviewer with no part in them, which gave rows D1 to D7. The lanes' input
flops were read the same way, which gave rows D9 to D14.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 14 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - G1
     - With a second pending list beside ``signoff/pending`` every sign-off
       run stops on two lists, and a list whose one row is ``*`` would let
       a miss of the 137.5 MHz configurations stand.
     - high
     - Misses stay in ``signoff/pending``, one row each. A listed miss is
       still a miss, and the release needs SIGNOFF PASS on all four
       configurations.
     - ``signoff lock``; the release runs of the four configurations
     - open: ``signoff lock`` passes; ``hst_slice`` and ``hst_slice_150``
       pass their release runs on the slice of ``a1cd38d``, and all four
       configurations give ``SIGNOFF PASS`` on the layouts of ``b0579c1``;
       the tops' release runs are not run
   * - G2
     - The known failing classes were taken from release 1.3, but the
       sources are release 1.4's, whose worst path lies in a peak lane
       (``odd[27]`` to ``best_above[21]``, about -0.27 ns at 6.666 ns), and
       the APB crossing into ``u_regfile.read_data`` misses the 6.666 ns
       bound by about 0.04 ns in ``shift`` and ``capture``.
     - medium
     - Both classes are named, and the trial times every mode.
     - the trial's path classes at placement (``grade150_trial.rst``);
       the slack groups of ``hst_top_150``
     - met on the layout of ``f143106`` (``hst_top_150`` passes its slack
       group in every mode, ``grade150_builds.rst``); open until the
       release run
   * - G3
     - Another 0.28 ns of SRAM clock lead for the slice's read path would
       take the flat spread from 0.562 ns to about 0.84 ns.
     - medium
     - The read path is mended without an earlier SRAM clock, and the trial
       reports the SRAM and word register arrivals against the latest sink.
     - flat timing at both periods on the layouts of release 2.0
     - open: 0.686 ns at slow on the layout of ``f143106``, with bank 2's
       SRAM fed 0.462 ns ahead against 0.30; early feeds are now drawn out
       by buffer stages (``7794cfc``), and the SRAMs arrive at 2.147 ns
       and later. 0.518 ns on the top of ``f449293``, 0.610 ns on the
       top of ``a1cd38d`` and 0.770 ns on the routed top of ``6b2a11a``,
       whose clock moved against the tree stage's estimate in opposite
       directions; 0.532 ns on the top of ``b0579c1``, whose segments the
       clock ECO stage trims on the extraction (``grade150_builds.rst``,
       "Top rebuilt with the BUSY change"); 0.547 ns on the top of
       ``a8609cc``, where the stage kept both segments
       (``antenna_gds.rst``); open until the release run
   * - G4
     - At 47.8% the slice leaves no room for the grade's cells under the
       48% floorplan rule if its outline is also held.
     - medium
     - The slice's height may move within its die-area goal, and the top
       keeps its outline with the strips taking up the change.
     - the floorplan check and the die-area goals at both grades
     - open: the slice of ``1b9c126`` is 896.16 x 1,176.84 um inside its
       goal, and the top, held at 3,695.52 x 1,490.58 um, routes there
       and signs off on the layout of ``f143106``; open until the release
       run
   * - G5
     - Freezing the cycle behaviour of every top port forbids a register
       stage on the readout and result path, whose only port is the result
       stream.
     - medium
     - The acquisition ports, the register map and the cycle at which each
       write takes effect stay exact. The result stream may take more
       cycles within 1,200, stated in the specification.
     - the bench's workload run at both periods; the lockstep test against
       release 1.4
     - closed: the workload run reports 1,164 cycles at both periods
       and the lockstep test passes with res_ready high (``7861ec8``)
   * - D1
     - A frame starts only when the previous frame's last result is in the
       buffer. With the fit's select step that word comes four cycles
       later, so every frame after the first, with its ``tdc_gate``,
       ``lt_*`` and hit acceptance, would start four cycles later, and a
       ``CTRL`` or ``WINDOW`` write near a frame start would take effect one
       frame apart from release 1.4.
     - high
     - The fit unit raises its notice to the sequencer in the cycle in
       which release 1.4 wrote the frame's last word (step 15 of the last
       zone, and step 14 once the lanes' input flops came in), and the
       word follows four (then five) cycles later. ``STATUS.BUSY`` falls in the
       same cycle as in release 1.4.
     - the lockstep test against release 1.4 (``make lockstep-check``)
     - closed: lockstep runs with res_ready high and with random
       stalls pass (``7861ec8``)
   * - D2
     - The pair maximum puts a 28-bit compare and select on the path from
       the slice's ``ro_*`` outputs into the lane's registers, which the
       half-period port budget did not plan for.
     - medium
     - The top side of that path is timed in the trial at placement and in
       flat timing. At global route of the fixed outline the path missed
       by 2.35 ns and its logic crowded slice 2's north pins, so the lanes
       now take ``ro_*`` into input flops and compare a cycle later
       (``2390afc``, record "150 MHz grade: first builds of release 2.0").
     - the top's global route and sign-off slack at 6.666 ns; flat timing
       of release 2.0
     - met on the layout of ``b0579c1`` (``hst_top_150`` setup +0.183 ns,
       flat +0.114 ns at 6.666 ns); open until the release run
   * - D3
     - The APB crossing into ``u_regfile.read_data`` was named in the
       request but not in the specification's changes, and a core-side
       address register would add a read cycle.
     - medium
     - No read cycle is added. The path is to meet the bound by its
       structure and placement.
     - the slack groups of ``hst_top_150`` in ``shift`` and ``capture``
     - met on the layouts of ``f143106`` and ``b0579c1``; open until the
       release run
   * - D4
     - The crossing bound was written as one core period, but
       ``clk_core`` is 40 ns in ``shift`` and ``capture``.
     - low
     - The bound is the grade's functional period in every mode, in the
       Budgets table and in Resets and crossings.
     - the SDC of each mode (``set_max_delay $core_period``)
     - closed in the specification
   * - D5
     - The budgets at 6.666 ns were rounded up (1.75 and 3.15 ns for
       1.746 and 3.146 ns), and the interface gave only the 137.5 MHz
       figures.
     - low
     - Rounded down to 1.74 and 3.14 ns, and a column for 6.666 ns in the
       interface's port timing table and the grade in ``clk_core``'s row.
     - the port budgets of ``hst_top_150``
     - closed in the specification and the interface
   * - D6
     - "Every later step reads only these registers" was false: the
       threshold, the frame number and the dropped flag are still read
       from the frame copy.
     - low
     - The text names those reads, which are constant from one readout
       start to the next.
     - the bench's ``config`` run at both periods
     - closed in the specification
   * - D7
     - The register map marked ``BLANK`` as release 1.4 only.
     - low
     - "From release 1.4".
     - the bench's blanking vectors at both periods
     - closed in the interface
   * - D8
     - Found by the lockstep test against release 1.4, not by the reading.
       With the receiver stalled just after release 1.4's last word of a
       frame left, release 2.0's last word is still in the buffer, so the
       next readout start, which waits for an empty buffer, and every later
       frame move (by 807 cycles in the test's ``frame-stalls`` run). In a
       second case ``STATUS.SAT`` was set up to four cycles later than in
       release 1.4, so a write-one-to-clear in that gap left it set.
     - high
     - The saturated event now comes in the cycle in which release 1.4
       wrote the word, which closes the second case. The first cannot be
       closed by any added result latency while the readout start waits
       for an empty buffer. It is stated in the specification, and the
       acquisition ports are exact only with ``res_ready`` high.
     - ``make lockstep-check``: six runs pass, the three stalled runs are
       listed misses
     - open: listed miss
   * - D9
     - Found in a second reading, of the lanes' input flops (``bfe9b25``).
       The Sequencer section and the frame report section still started a
       frame once the last result was in the buffer, five cycles later
       than the design and release 1.4.
     - medium
     - Both sections start the frame once the last result is decided, and
       the Sequencer section says how that cycle relates to the buffer.
     - the lockstep test with ``res_ready`` high
     - closed in the specification
   * - D10
     - Second reading. The stall window of D8 widens from four cycles to
       five with the input flops. A count of release 1.4's buffer
       occupancy, raised at each notice, could gate the readout start at
       release 1.4's cycle if the buffer has room for the words that lag.
     - high
     - Not made. It is D8's case, listed with it, and the counting gate
       is untried.
     - ``make lockstep-check``, its three stalled runs
     - open: listed miss with D8
   * - D11
     - Second reading. The plan did not say which valid enables the pair
       registers. The pin's ``ro_valid`` would drop each pair followed by
       a gap and load stale data after it.
     - low
     - The plan names the registered valid from the input flop, which the
       RTL uses.
     - the bench's runs and the lockstep test, whose words match release
       1.4's
     - closed in the specification
   * - D12
     - Second reading. The reset of the input flops was not given, and a
       core reset between release 1.4's and release 2.0's delivery of a
       frame's last word drops that word in release 2.0 only.
     - low
     - The input flops are cleared by the core reset, the data flops load
       only with ``ro_valid`` through a load enable (a routed scan chain
       ending on one read the slice's unknown data after reset), and the
       plan states the reset case.
     - the four-state runs (``make x-check``); the lockstep ``resets`` run,
       which does not aim at that window
     - closed in the specification; the window itself is not tested
   * - D13
     - Second reading. Stale statements: the blanking "in the two input
       registers", the zone's "at most 20 cycles", the frame report labels
       and the flop and cell counts in Sizes.
     - low
     - Rewritten.
     - none needed
     - closed in the specification
   * - D14
     - Second reading. The boundary path into the input flops holds only
       wire and may need hold cells at the fast corner, beside the pins the
       change was meant to clear.
     - low
     - The top's hold repair meets it, and the layout is judged at global
       route for overflow.
     - hold in the top's sign-off and in flat timing; the global route's
       overflow
     - met on the layout of ``b0579c1`` (hold +0.039 ns in sign-off and
       +0.037 ns flat); open until the release run
