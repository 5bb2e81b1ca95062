150 MHz grade: first builds of release 2.0
==========================================

Release 2.0's sources were built at 6.666 ns from a clean checkout (commits
``9b1e340`` to ``acbaaba``), the slice three times and the top to global
route. The slice's layout moved between builds only at bank 3's SRAM pin
edge and in its repair, and the top did not reach detailed routing inside
the fixed outline. No layout of 2.0 is signed off yet.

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
     - setup -0.082 ns, hold +0.079 ns at fast (flow's final report)
     - see below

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

The last slice misses 6.666 ns by 0.082 ns on a write-data path of bank 0,
from ``update_address[7]`` through a fanout buffer (``sg13g2_buf_1``, 0.19 pF,
1.21 ns of slew) and an ``sg13g2_a21oi_1`` that drives 0.11 pF into
``B_DIN[10]``. The three clean builds routed the same netlist to +0.377,
+0.358 and -0.082 ns, so the slice's margin at 6.666 ns rests on how the
weak repair buffers come out of routing. The next change is to keep
``sg13g2_buf_1`` out of the repair at global route and to give the repair a
setup margin, so that the routed slice keeps about 0.3 ns.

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

Not done: the top was not routed at the fixed outline, and no top sign-off,
flat timing or own check ran on release 2.0. A trial that places one
antenna cell per slice-driven net instead of one beside each load was
started at global route when this record was written.
