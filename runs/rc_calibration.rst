Wire capacitance measured, both levels rebuilt
==============================================

This record follows the runs in order; each names the commit it ran at.

Cause of the top's setup miss
-----------------------------

The top of record (layout of ``714dfd1``) missed setup by 0.422 ns at the
result buffer's clock-gate enables. On that layout, global routing estimated
the enable net of ``g_word[15]`` at 94 fF of wire and the extraction gave
132 fF. The net runs 422 um on Metal5, from a ``sg13g2_nor2_1`` 474 um away
from its clock gate. The other long nets of the path showed the same gap, on
``sg13g2_buf_1`` cells that placement had put on long wires.

``scripts/rc_correlation.py`` reads each routed net's length on each layer
and its extracted capacitance (nominal SPEF). For the nets with more than
half their length on one layer, the extracted capacitance per micron is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's RC script (fF/um)
     - Top, ``714dfd1`` (fF/um, nets)
     - Slice, ``714dfd1`` (fF/um, nets)
   * - Metal2
     - 0.169
     - 0.138 (2,398)
     - 0.141 (1,312)
   * - Metal3
     - 0.183
     - 0.178 (5,373)
     - 0.191 (2,067)
   * - Metal4
     - 0.166
     - 0.158 (526)
     - 0.147 (835)
   * - Metal5
     - 0.086
     - 0.172 (1,333)
     - 0.169 (167)
   * - TopMetal1
     - none (technology LEF 0.111)
     - too few nets
     - 0.142 (14)
   * - TopMetal2
     - none (technology LEF 0.090)
     - 0.107 (47)
     - not used

Metal5 carries 515 mm of the top's 1,655 mm of routed signal wire (31%) and
the kit prices it at half its extracted capacitance. The flow's RC script
(``flow/rc.tcl``, figures in ``flow/corner_rc.tcl``) now gives Metal5,
TopMetal1 and TopMetal2 the measured figures, keeps the kit's Metal2 to
Metal4 figures (within 10% of the extraction or above it), and applies each
corner's capacitance scale, at both levels; the slice's estimates had taken
neither the scale nor the measured figures. On the global-routed top of
``714dfd1`` the enable net now reads 135 fF (extraction 132 fF nominal,
136.5 fF at slow).

In the same change: slew and capacitance are repaired at global route with a
10% margin (``387aca7``), and at the slice the leaf clock buffers that the
tree builder leaves more than 40 um from their registers' centre move there
right after the tree is built (``7084f48``); in the slice of ``714dfd1`` the
leaves of the filter's level-3 adder gate stood 320 um below the 23 output
registers with 407 ps of clock slew.

Run 1 (``7084f48``): both levels
--------------------------------

``make top-backend`` from synthesis, eight threads.

Slice: 24 leaf buffers moved after the tree. After the tree, setup +0.136 ns
at slow and hold +0.048 ns at fast; global route 0 overflow, setup
+0.030 ns (-0.782 ns before repair), hold +0.053 ns. Detailed routing left
six markers, all shorts on Metal4 with VSS at the upper SRAM pair's pin edge
(y = 1,140.2 um), on two nets::

    violation type: Short
        srcs: net:VSS net:net4934
        bbox = (498.6200, 1140.1550) - (498.8200, 1141.1900) on Layer Metal4

On its own extraction the slice read setup +0.297 ns at slow, hold
+0.047 ns at fast, and a largest clock slew at a register of 0.187 ns at
slow (the slice of record: -0.028 ns, -0.017 ns and 407 ps at typical).

The two nets came in on Metal5 over the SRAM and dropped to Metal4 inside
the pin edge, onto the SRAM's full-height ``VSS!`` pin (4.4 um wide on
Metal4, over the signal pins of that edge). Rerouting them on the routed
database left two markers; with the wires of every net within 15 um of the
markers dropped as well, six; with Metal4 and Metal5 keepouts added 3 um
inside the pin edges and the crossing nets dropped, three, since the old
global guides still led into the edge. The keepouts now stand from the power
grid stage on (``6d1bd3c``), so that global routing plans every approach
from outside.

Top, on the views of this slice: placement +0.027 ns with ideal clocks; after
the tree -0.130 ns; global route 0 overflow, 583 antennas beside the
slices' pins, setup -0.189 ns (-1.216 ns before repair) at the fit's
divider, hold +0.100 ns at fast; detailed route 0 markers and 0 antenna nets
after one antenna round. On its own extraction: setup +0.373 ns at slow,
hold +0.036 ns at fast (the top of record: -0.422 ns and +0.047 ns).

Sign-off's slack, electrical and clocks groups on this trial top (run in a
copy of the build at ``7084f48``): every ``func`` path met at every corner;
the 309 fF pin of the top of record was gone; two pins on one net failed
the slew limit, ``g_peak[1].u_peak_lane.even[18]`` D and the antenna cell
beside it at 2.513 ns (at most 2.507). The net is a slice output,
``ro_data0[18]``, driven by the slice's own register straight through its
port, over 340 um of the top; the slice's constraints load its outputs with
10 fF.

Run 2 (``6d1bd3c``): slice with the pin-edge keepouts
------------------------------------------------------

Global route 0 overflow, setup +0.006 ns, hold +0.050 ns at fast, 33
antenna nets after repair; detailed route 0 markers after two antenna
rounds. Own extraction: setup +0.319 ns, hold +0.042 ns at fast, largest
clock slew at a register 0.212 ns at slow.

Run 3 (``8ac1cf8``): slice with port buffers
--------------------------------------------

Each switching port of the slice now gets a ``sg13g2_buf_4`` before its tree
is built (70 inputs, 72 outputs), as the top's ports do. Global route 0
overflow, setup +0.004 ns, hold +0.089 ns at fast, 30 antenna nets after
repair; detailed route 0 markers after two antenna rounds. Own extraction:
setup +0.309 ns, hold +0.067 ns at fast, largest clock slew at a register
0.201 ns at slow.

``signoff run -j 6 --record signoff/hst_slice.toml`` on this layout: 26
groups pass, DRC, LVS, antenna, routing, equivalence, gatesim and mutants
among them, setup +0.309 ns and hold +0.048 ns, power 18.97 mW. The slack
group failed only on its pending row, now stale and removed. Two items
stay open::

    OPEN  electrical  capacitance/func/slow_1p08V_125C: 1 pins over;
                      worst hit_address[0]$_DFF_P_/Q 302.6 fF (at most 300)
    OPEN  clocks      slew/func/typ_1p20V_25C: 156.9 ps (at most 150),
                      u_filter.ro_data1[8]$_DFF_P_/CLK; 1 of 1448 pins over

The register drives a 500 um net from band S to the four banks' queue
registers in band C. The clock pin's leaf, of the filter's level-3 adder
gate, drives three registers in band N and this one 330 um below them.

Run 4 (``87bf63f``): leaves split, 20% repair margin; not kept
--------------------------------------------------------------

Leaves whose registers lie over 100 um apart got a second buffer for the
far group (16 leaves), and slew and capacitance were repaired at global route
with a 20% margin. Global route 0 overflow, setup -0.003 ns, hold
+0.032 ns at fast, 39 antenna nets after repair; the first detailed route
ended at 40 markers, shorts with ``VDD`` and ``VSS`` on Metal4 and spacing
on TopMetal1 over the upper SRAM pair, and 15 were left after two antenna
rounds. Both changes were taken back (``e361127``); the slice of run 3 is
the one built.

Run 5 (``8ac1cf8``): the top on the slice of run 3
--------------------------------------------------

``make top-backend`` (its global-route stage and later at ``e361127``, with
the same flow files). Global route 0 overflow, setup -0.260 ns at slow on the
global routes after repair (-0.933 ns before), hold +0.100 ns at fast, 0
antenna nets; detailed route 0 markers and 0 antenna nets after one antenna
round. Own extraction: setup +0.360 ns at slow, hold +0.044 ns at fast,
largest clock slew at a register 0.283 ns at slow.

Sign-off's electrical, clocks and slack groups on this layout (at
``e9f67a4``): electrical and clocks pass; slack fails only in ``shift`` and
``capture`` on the core reset, -6.624 ns of recovery at slow, the conflict
of two locked limits.

Own checks on the layouts of run 3 and run 5 (``make -k own-checks
NETLIST_STAGE=final``; flat timing by its script directly, once the
port-net merge took a slice with no net on two ports): scan shift passes
every chain at both levels; the RTL four-state runs and the slice netlist's
pass; rules: 96.3% of the slice's upper clock on Metal4 and Metal5 and 9
padding violations, 91.6% and 1 at the top; floorplan: slice utilization
49.0%; flat timing: ``func`` setup +0.309 ns, hold +0.044 ns at fast, clock
spread 0.756 ns at slow. Each check caught its planted fault.

The top netlist's four-state run failed::

    FAIL 1515 unknown or hung samples, the first 20 below
    FAIL 167.3 ns scan_out = 0x000000000

(bit 9 unknown). Chain 9 now ends on ``g_peak[3].u_peak_lane.previous_odd[3]``,
which, like ``even`` and ``odd``, loaded the slice's readout data every
cycle, unknown while ``ro_valid`` is low. Loading the three only with
``ro_valid`` (``e30480e``) passed the top bench and coverage, but the top
rebuilt on it stopped at global route, in the incremental setup repair::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (93, 180) usage=65535 limit=3100

With that first repair run outside an incremental route (``24fb64d``), the
second repair stopped on ``[ERROR EST-0104] inconsistent parasitics state``,
and again with the second repair incremental (``18bc8d3``). The RTL change and
both flow changes were taken back (``96cfee9``); the layouts of runs 3 and
5 stay the ones built and signed off.

Sign-off of record
------------------

``signoff run -j 6 --record signoff/hst_slice.toml`` at ``96cfee9`` (layout
of run 3): ``SIGNOFF OPEN``, 27 groups pass; open: clocks (156.9 ps) and
electrical (302.6 fF), each under its pending row. ``signoff run -j 8
--record signoff/hst_top.toml`` at ``cacef77`` (layout of run 5, 67 minutes,
DRC 3,513 s)::

    SIGNOFF OPEN hst_top (not signed off): 28 passed; open: slack, levels

    PASS  electrical   28 of 28 items passed
    OPEN  slack        51 of 63 items passed   (shift and capture only:
                       recovery -6.624 ns at slow on core_rst_n)
    OPEN  levels       build/signoff/hst_slice/report.json says OPEN

Power 103.18 mW. A first top run, started beside the slice's, had found no
slice report (the slice's run empties its folder first) and was stopped;
the top's run of record started once the slice's had ended.
