Seoul-HST histogram engine: integration notes
=============================================

The engine is delivered as one hard block, ``hst_top``, that contains four
copies of the hardened slice ``hst_slice``. You place ``hst_top`` as a macro
between the TDC array (south) and the result receiver and APB bus (north).
The ports, registers and their timing are specified in *Seoul-HST histogram
engine: interface*.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into
``build/views/<level>/``, one folder for ``hst_top`` and one for
``hst_slice``. You need only the top's folder to place the block, and the
slice's folder to read the top's netlist and SPEF below the slices.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/<level>/``
   * - GDS
     - ``<level>.gds``
   * - LEF abstract
     - ``<level>.lef``
   * - Liberty, one per corner
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
   * - Netlist
     - ``<level>.v``
   * - SPEF, one per corner
     - ``<level>_<corner>.spef``
   * - SDC, one per grade, mode and corner
     - ``<level>_<grade>_<mode>_<corner>.sdc``

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and the modes ``func``, ``shift`` and ``capture``.
The grades are ``137p5`` (core period 7.272 ns) and ``150`` (6.666 ns). Both
grades share one layout, so every view but the SDC serves both. Each SDC view
holds its grade's core period as a number and reads without
``CORE_PERIOD_NS``.
Each Liberty view is written in a session with its corner alone, so the fast
view holds the fast clock-to-output delays. Each SDC view reads in any STA
tool on its own. It names, as the reference of every port budget, the clock
pin of the register that sits nearest the level's mean clock arrival at its
corner, the same pin that the block's sign-off uses (see Clocks). The view
check of ``make views`` times every port group at the slow and fast corners
under the SDC view and under the sign-off constraints read at the view's
grade and requires the same
worst setup and hold slack within 1 ps.

The LEF abstract covers every layer that the level uses over its whole
outline, except for the chip lines on Metal5, which stay open (see Power and
layers). The Metal5 cover is written with ``DESIGNRULEWIDTH 0.20``, so that
your router reads it as the 0.20 um wires that it stands for and a chip line
at 0.21 um from it is legal. The top uses every layer up to TopMetal2, so
chip routes other than those lines pass around it.

Clocks
------

``clk_core`` (137.5 MHz) and ``pclk`` (50 MHz) are asynchronous to each
other. Every port budget counts from the mean clock arrival over all of the
top's own registers on the port's clock, the reference that sign-off uses.
The slices' registers and the SRAMs are not part of that mean, and neither
is any register's distance from the port. Your clock tree must deliver the
clocks of the TDC array, the laser timing block, the result receiver and
the APB master at that mean arrival, within the skew that the chip allows.
Each SDC view names the register nearest the mean as the reference pin of
its corner, so an STA run of the chip with the views counts from the same
point.

The table gives the mean arrival after the clock pin on the layout of
release 1.3 (``make path-report``, functional mode, each corner in a session
of its own, 5% OCV, the arrival taken midway between early and late). Each
interface's port registers follow as their average offset from the mean and
the range of those offsets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``clk_core`` mean arrival, 3,761 registers
     - 2.386 ns
     - 1.533 ns
     - 1.052 ns
   * - ``pclk`` mean arrival, 93 registers
     - 0.823 ns
     - 0.529 ns
     - 0.361 ns
   * - TDC and laser timing, 44 registers
     - -0.086 ns (-0.128 to +0.117)
     - -0.085 ns (-0.108 to +0.071)
     - -0.072 ns (-0.091 to +0.054)
   * - Result stream, 57 registers
     - +0.036 ns (-0.001 to +0.113)
     - +0.005 ns (-0.025 to +0.068)
     - -0.000 ns (-0.025 to +0.052)
   * - APB, 85 registers on ``pclk``
     - +0.003 ns (-0.038 to +0.023)
     - +0.003 ns (-0.028 to +0.018)
     - +0.001 ns (-0.024 to +0.012)
   * - Scan, 12 registers on ``clk_core``
     - +0.039 ns (-0.027 to +0.126)
     - +0.023 ns (-0.032 to +0.077)
     - +0.018 ns (-0.023 to +0.060)
   * - Scan, 2 registers on ``pclk``
     - +0.006 ns (-0.007 to +0.019)
     - +0.004 ns (-0.005 to +0.013)
     - +0.000 ns (-0.007 to +0.007)

The TDC capture registers therefore see ``clk_core`` about 0.1 ns before
the mean at every corner, and the registers of ``tdc_gate`` and ``lt_*`` up
to 0.12 ns after it. Build the TDC array's clock to the mean, not to
those registers, or every TDC budget moves by that offset.

In scan modes both clocks run at 25 MHz from the tester. Each slice chain
goes on through top registers from the strip above its slice, so every
``clk_core`` chain takes about the same number of shift cycles:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Contents
   * - 0 to 7
     - ``clk_core``
     - 955 each
     - one chain of a slice (724) and then 231 of the top's registers
   * - 8
     - ``clk_core``
     - 957
     - the rest of the top's core logic
   * - 9
     - ``clk_core``
     - 956
     - the rest of the top's core logic
   * - 10
     - ``pclk``
     - 93
     - the APB slave and its synchronizers

Test modes
----------

Hold ``test_mode`` high for the whole of a scan test, with ``scan_en`` high
to shift and low to capture. In test mode the reset synchronizers are
bypassed, so each reset port reaches the flops of its own clock directly,
and the copy of ``core_rst_n`` that the APB side keeps is held inactive. No
reset therefore crosses between ``clk_core`` and ``pclk`` under test, and the
APB handshake flops are cleared by ``presetn`` alone. The tester must meet
these requirements:

- Drive ``clk_core`` and ``pclk`` at 25 MHz (40 ns). The two clocks are
  timed as asynchronous to each other in test modes as well, so their edges
  need no fixed placement, but capture must pulse one clock at a time.
- Change ``core_rst_n`` and ``presetn`` only while both clocks are stopped,
  and apply each with at most 10 ns of input delay after the edge of its own
  clock, as every other test input.
- Keep ``test_mode`` stable during a pattern. It is timed as a static input.

Resets
------

Assert ``core_rst_n`` and ``presetn`` together at power-up. The APB request
flop and its acknowledge synchronizer are cleared only when both are
asserted, so that a request survives either reset alone. After that either
reset can be asserted alone at any time. Both are released through two-flop
synchronizers inside the block, and ``test_mode`` bypasses the synchronizers.

After ``core_rst_n`` is released the slices clear their SRAMs for 256 cycles.
Wait for ``STATUS.READY`` before you start a frame.

Power and layers
----------------

The top's supply pins are TopMetal2 straps for ``VDD`` and ``VSS``. The
slices use Metal1 to Metal5 and TopMetal1, and the top routes up to
TopMetal2. Every fourth Metal5 track (y = 1.68 i um from the block's origin)
is left free for the chip's TDC reference and bias lines, which must be
0.20 um wide. Place the block at a y offset that keeps these lines on the
chip's own track grid.

The static IR-drop budget of 3% is split into 2.0% inside the slice and 1.0%
in the top. The chip's grid must feed the TopMetal2 pins with no further drop
counted against the block.

TDC array
---------

Set ``LATENCY`` to the TDC array's largest hit latency in cycles, so that a
late hit is dropped rather than credited to the next sub-frame. Set
``GUARD`` to the latency within which hits are still wanted, at most 32. The
TDC array gives no end-of-frame handshake, and none is needed, because
readout starts a fixed ``DRAIN`` of 10 cycles after the last guard.

Calibration
-----------

Each fine bin spans 250 ps of time of flight and is offset by 187.5 ps
because of the phase interleave. Fold that offset, and the delays of the
chip, into the per-zone ``OFFSET`` registers. ``GAIN`` scales the reported
amplitude with 8 fraction bits.

Release 1.4
-----------

Release 1.4 adds near-field blanking (register ``BLANK`` at 0x030, see
*Seoul-HST histogram engine: interface*) as an ECO on the routed top of
release 1.3. The outline, ports, pins and every placed cell of release 1.3
are kept, and the slices are unchanged. Take the top's views from
``build/views/hst_top_eco/``, written by ``make views`` under the same file
names as release 1.3's, and the slice's from ``build/views/hst_slice/``.

The ECO adds 58 scan flops, each linked into the chain of a flop on its own
clock leaf, so the ``clk_core`` chains are longer:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops in release 1.4
     - Release 1.3
   * - 0 to 7
     - 956, 964, 959, 955, 955, 965, 965, 955
     - 955 each
   * - 8
     - 970
     - 957
   * - 9
     - 967
     - 956
   * - 10 (``pclk``)
     - 93
     - 93

The longest chain sets the shift time: 970 cycles at 25 MHz.
