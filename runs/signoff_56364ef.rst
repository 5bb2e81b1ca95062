Release 1.3: clean-checkout sign-off of ``56364ef``
===================================================

``make signoff LAYOUT_COMMIT=56364ef`` and then ``make views`` ran in a
checkout of ``56364ef`` with no uncommitted change and an empty build
folder, from 21:09 UTC. ``make signoff`` ended at 23:37:58 without an
error, after 8,816 s of wall time. Each tool ran with 8 threads on
15 cores, which the project's other work shared for most of the run (its
CI run, an ECO trial and a testbench, at a load of 14 to 29), so the slice's
detailed route took 2,182 s against about 900 s alone. ``make signoff`` now
runs the slice's sign-off beside the top's build, and the own checks beside
the top's sign-off, which waits for the slice's.

What changed against release 1.2
--------------------------------

- Each slice chain goes on through 231 of the top's ``clk_core`` registers,
  taken from the north strip above its slice, between the slice's
  ``scan_out`` and the top's ``scan_out`` port, with the buffers that
  placement had put on that net taken out. The top's own chains keep the
  rest. No port was added.
- The Metal5 cover of both abstracts is written with
  ``DESIGNRULEWIDTH 0.20``.
- The view SDC of each mode and corner names sign-off's reference pin, and
  ``make views`` checks it against the sign-off SDC.
- Two new own checks: the kit's Metal5 rules with a line on every reserved
  track over each level's GDS, and the router's check of each abstract under
  those lines (``runs/reserved_lines.rst``).
- The top's SDC comments name the reference of the port budgets (the mean
  over all of the level's registers). Nothing else in the constraints
  changed.

Layouts
-------

- slice ``final.odb`` md5 ``303bb939``, the same bytes as the slice of every
  release since 1.0. Only its abstract changed.
- top ``final.odb`` md5 ``4245f82b``, the same bytes as the top built from
  the flow of ``9fb7151`` in another build folder on the same machine, whose
  SDC differed only in a comment. The flow's own report after the fill::

    setup  slow  worst slack   0.439 ns, TNS    0.000 ns
    hold   fast  worst slack   0.052 ns, TNS    0.000 ns
    clock  largest slew at a register clock pin 0.149 ns, slowest corner
    cells             80369

Sign-off
--------

- slice: ``SIGNOFF PASS hst_slice: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record``. Setup +0.328 ns, hold +0.062 ns,
  19.919 mW, every figure as in release 1.2.
- top: ``SIGNOFF PASS hst_top: 30 passed; not applicable: frozen, rebuilt,
  faults, record``, DRC the last group at 3,206 s. Setup +0.439 ns at slow,
  hold +0.052 ns at fast, 99.845 mW, cell area 490,343 um2, wire
  1,800,020 um, 35,889 timed endpoints, 20 exceptions.

Against release 1.2 the top's setup rose by 90 ps (+0.349 to +0.439 ns)
and its hold by 10 ps (+0.042 to +0.052 ns). Cell area rose by 1,691 um2,
wire by 1,900 um and power by 0.14 mW, all from the scan tails and the
rebuild that followed them. ``runs/signoff.csv`` holds this run's figures.

Own checks
----------

``make -k own-checks NETLIST_STAGE=final`` inside the same command, beside
the top's sign-off, from about 22:44:

- rule check: every rule met, every planted fault caught. Clock above the
  leaf level on Metal4 and Metal5 95.9% in the slice and 95.1% at the top
  (95.3% in release 1.2), padding 0, reserved-track shapes 0
  (``runs/rules_hst_slice.txt``, ``runs/rules_hst_top.txt``);
- reserved lines (``runs/reserved_lines.rst``): with a 0.20 um line on
  every track, 697 in the slice and 888 at the top, the kit's Metal5 rules
  give 0 markers on each GDS, and the router's check gives 0 markers on each
  abstract, read as the kit's technology asks and at drawn widths. The
  planted faults (a wide bar beside a line, a box abutting one, each cover
  without ``DESIGNRULEWIDTH`` at drawn widths) were each caught;
- flat timing, each mode and corner in a session of its own, passes and
  catches its planted clock delay::

    func     slow  setup worst slack    0.343 ns  TNS     0.000 ns
    clk_core slow  top register          3761 sinks 2.279 to 2.749 ns
    clk_core slow  u_slice0 register     1448 sinks 2.426 to 2.746 ns
    clk_core slow  insertion 2.188 to 2.750 ns, spread 0.562 ns over 9585 sinks
    shift    slow  setup worst slack    0.563 ns  TNS     0.000 ns
    capture  slow  setup worst slack    0.563 ns  TNS     0.000 ns
    func     fast  hold  worst slack    0.052 ns  TNS     0.000 ns
    clk_core fast  insertion 0.956 to 1.253 ns, spread 0.297 ns over 9585 sinks
    PASS flat timing

  The spread is 7 ps below release 1.2's 0.569 ns, and the slices' first
  registers lie within 15 ps of each other at slow (2.415 to 2.430 ns) and
  11 ps at fast (1.101 to 1.112 ns);
- floorplan check passes at both levels (slice 47.8% of its placed area,
  11 of 11 chains at the top with no flop off a chain);
- scan shift on the routed netlists: 2 of 2 chains in the slice and 11 of
  11 at the top, each length equal to the stitch report's, the balance
  within 0.2%, and each planted fault (a cut chain, a skipped flop) caught;
- four-state runs on the RTL and the routed netlists: no unknown control
  output after reset at either level, forced unknowns caught.

Scan chains
-----------

The stitch report and the scan shift on the routed netlist agree::

    chain 0  to 7   clk_core   955 flops each (724 in the slice, 231 in the top)
    chain 8         clk_core   957 flops
    chain 9         clk_core   956 flops
    chain 10        pclk        93 flops
    pass chain balance: 955 to 957 flops on the clk_core chains, mean 955.3,
         at most 0.2% from it, limit 5%

The longest ``clk_core`` chain, which sets the shift time of every pattern,
fell from 1,881 to 957 flops. The tails add 53,408 um of shift wiring
before routing (5,113 to 8,093 um a tail). The balance judgement fails on the
lengths of release 1.2 (724 to 1,881 flops, 96.9% from the mean), as
``make top-scan-check`` shows each time it runs.

Worst paths
-----------

``make path-report`` on these layouts, each mode at its corner in a session
of its own, with the sign-off SDC. The five worst setup paths at slow and
hold paths at fast of each mode, a line each. A strip at the top is the
north or south strip or the slice row. In the slice, "SRAM rows" is the
height between the lowest and highest SRAM edge, band C included.

Top, ``func`` setup at slow, all in the fit unit in the north strip::

    +0.439  u_fit.order[2]  -> u_fit.product[22]
    +0.459  u_fit.lane[0]   -> u_fit.u_divider.divisor[25]
    +0.460  u_fit.lane[0]   -> u_fit.u_divider.divisor[26]
    +0.469  u_fit.order[2]  -> u_fit.product[23]
    +0.481  u_fit.order[2]  -> u_fit.overflow

Top, ``shift`` and ``capture`` setup at slow (40 ns), the same five paths
in both, from the APB slave into the register file across the two clocks,
each bounded by the 7.272 ns crossing delay, all in the north strip::

    +0.563  u_apb_slave.bus_address[1] -> u_regfile.read_data[15]
    +0.826  u_apb_slave.bus_address[1] -> u_regfile.read_data[17]
    +0.859  u_apb_slave.bus_address[1] -> u_regfile.read_data[14]
    +0.896  u_apb_slave.bus_address[1] -> u_regfile.read_data[20]
    +0.913  u_apb_slave.bus_address[1] -> u_regfile.read_data[22]

Top, hold at fast, the same five shift hops in all three modes, each from
one register's output into the next register's shift input, in the north
strip (register file into TDC capture, frame copy into fit unit, and within
two peak lanes)::

    +0.052  u_regfile.g_threshold[0].u_byte.q[7] -> u_tdc_capture.hits[64]/SCD
    +0.057  u_frame_copy.copy_offsets[176]       -> u_fit.step[0]/SCD
    +0.060  g_peak[1].u_peak_lane.below[10]      -> g_peak[1].u_peak_lane.odd[12]/SCD
    +0.065  g_peak[1].u_peak_lane.below[12]      -> g_peak[1].u_peak_lane.above_pending/SCD
    +0.066  g_peak[2].u_peak_lane.above[11]      -> g_peak[2].u_peak_lane.previous_odd[16]/SCD

Slice, ``func`` setup at slow, SRAM read data into each bank's word
register within one bank, from the SRAM rows through a buffer in band S
(bank 0) or band N (bank 3) and back::

    +0.328  g_bank[0] SRAM A_DOUT[16] -> g_bank[0].u_bank.word[16]
    +0.366  g_bank[0] SRAM A_DOUT[15] -> g_bank[0].u_bank.word[15]
    +0.449  g_bank[0] SRAM A_DOUT[17] -> g_bank[0].u_bank.word[17]
    +0.489  g_bank[3] SRAM A_DOUT[12] -> g_bank[3].u_bank.word[12]
    +0.585  g_bank[0] SRAM A_DOUT[11] -> g_bank[0].u_bank.word[11]

Slice, ``shift`` and ``capture`` setup at slow (40 ns): +26.999 to
+27.134 ns, from the port ``seq_readout`` into ``u_readout.count``, whose
registers sit between the SRAM rows (band C).

Slice, hold at fast, the same in all three modes, bank address registers
into their SRAM's address pins between the SRAM rows, and one tap input
from the north edge through band N into the filter::

    +0.062  g_bank[2].u_bank.request_address[5] -> g_bank[2] SRAM A_ADDR[5]
    +0.076  port cfg_taps[33]                   -> u_filter.tap[4][1]
    +0.082  g_bank[2].u_bank.request_address[2] -> g_bank[2] SRAM A_ADDR[2]
    +0.083  g_bank[1].u_bank.update_address[0]  -> g_bank[1] SRAM B_ADDR[0]
    +0.087  g_bank[2].u_bank.request_address[7] -> g_bank[2] SRAM A_ADDR[7]

The top's setup is limited by the fit unit's multiply step. In one cycle it
selects the zone's gain through a 16-way mux by ``order``, picks one bit of
it by ``step`` and adds the 24-bit multiplicand into the product. The first
change for more margin would register the selected zone's gain at the
zone's load, so that each step reads a local register and the 16-way mux
leaves the loop. The divisor path behind it would gain the same way from a
curvature registered at the load. The slice's setup is limited by the
SRAM's read access into the word register at the SRAM's pin edge, which only
a faster macro or a retimed read would move. Hold at both levels is set by
short shift hops and SRAM address pins at fast, within the flow's hold
margin of 0.1 ns less what extraction takes back. A larger margin in the
last repair would buy hold at the cost of delay cells.

Views
-----

``make views`` in the same checkout after the run above: exit 0 in 863 s.
It wrote the views of both levels into ``build/views/<level>/``, with an SDC
view for each mode and corner, and read every view back::

    PASS every view read, timed and matched to its netlist
    the view check caught a planted corner fault
    the view check caught a planted lines fault
    the view check caught a planted reference fault

The SDC views were compared with the sign-off SDC in 84 port-group figures
(both levels, three modes, slow and fast, worst setup and hold of each
group). Every one agreed to the picosecond, and in every mode and corner the
view named the same reference pin as the sign-off SDC's helper, for example
``g_peak[0].u_peak_lane.previous_odd[19]/CLK`` for ``clk_core`` at slow
(mean arrival 2.386 ns) and ``u_apb_slave.bus_address[6]/CLK`` for
``pclk`` (0.823 ns). Each view session ran without the helper loaded. Each
LEF's Metal5 cover reads ``LAYER Metal5 DESIGNRULEWIDTH 0.20``.

Release runs
------------

After the run above had written its figures to ``runs/signoff.csv``, on the
same layouts, beside ``make views``, from 23:38 UTC:

- ``signoff run -j 6 --release --out build/signoff/hst_slice_release
  signoff/hst_slice.toml``: ``SIGNOFF PASS hst_slice: 30 passed; not
  applicable: frozen, rebuilt, levels, faults``, its record group comparing
  17 of 17 figures (DRC at 628 s);
- ``signoff run -j 8 --release --out build/signoff/hst_top_release
  signoff/hst_top.toml``: ``SIGNOFF PASS hst_top: 31 passed; not
  applicable: frozen, rebuilt, faults``, 18 of 18 figures (DRC at 764 s).

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``56364ef`` with an empty ``HOME``, beside
the run above: ``ci: every check passed`` in 2,040 s. The machine was
shared with the release run, an ECO trial and a testbench throughout, so
this time is not comparable with the 17 min 45 s of release 1.2.

Not run
-------

The path report is a report, not a check, and has no planted fault. The
typical-corner view SDCs are written but not compared with the sign-off
SDC, since the view check times slow and fast only.
