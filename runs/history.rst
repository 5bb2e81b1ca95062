Project history
===============

The history below was kept in the README until release 1.2 and is found in
no other record. Each run has its own record, and ``runs.rst`` lists them
all.

RTL changes since freeze
------------------------

The RTL was frozen at ``7ad9a86``. A later change needs a reason from a
report, the review table or a failing test, and from freeze on ``make ci``
also runs coverage at both levels.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Commit
     - File
     - Change and reason
   * - ``21b9ae3``
     - ``rtl/hst_peak_lane.sv``
     - The pair index loads only with valid readout data. The routed top's
       four-state run showed ``scan_out[8]`` unknown, because chain 8 ends
       on that index, which loaded an unknown readout index every cycle. The
       bench, coverage and mutants pass on the changed RTL.
   * - ``ee153f0``
     - ``rtl/hst_peak_lane.sv``
     - The pair data (``even``, ``odd``, ``previous_odd``) load only with
       valid readout data. It was first tried as ``e30480e`` and taken back
       while the top's global route stopped on it. On the layout of
       ``8ac1cf8`` chain 9 ends on ``previous_odd[3]``, and the routed top's
       four-state run showed ``scan_out[9]`` unknown. The routed top of
       ``c5ffc19`` shows no unknown output.
   * - ``ee153f0``
     - ``rtl/hst_apb_slave.sv``
     - ``test_mode`` holds the core reset's copy into the ``pclk`` domain
       inactive, and the handshake is then reset by ``presetn`` alone. The
       top's sign-off run at ``cacef77`` missed recovery by 6.624 ns in
       ``shift`` and ``capture`` on ``core_rst_n`` into ``pclk`` flops.
       Functional behaviour is unchanged, and both test modes now meet
       timing.

Runs of record at ``c5ffc19``
-----------------------------

The run table names the README as the record of the top on the new outline
(``c5ffc19``). Both levels were signed off ``SIGNOFF OPEN`` on the layouts
of that commit:

- slice: 28 groups pass, among them DRC, LVS, routing, antennas, IR drop,
  mutants, gate-level simulation, the outline goal and the clocks group.
  Open were hold at fast on one SRAM address pin (-0.009 ns) and one clock
  buffer at a fanout of 11 (limit 8);
- top: 27 groups pass, among them slack in all three modes (setup
  +0.190 ns, hold +0.029 ns), DRC, LVS, antennas, IR drop, crossings,
  equivalence, gate-level simulation, mutants and the outline goal. Open
  were the clocks group (6 of 3,854 clock pins over 150 ps of slew), the
  electrical group (two clock buffers at a fanout of 16), both from the
  tree of about 400 delay stages, and levels, since the slice was open.
  Power was 107.04 mW.

Flat timing on those layouts spread the clock over 0.432 ns at slow and met
setup in every mode. Its one miss was the slice's own 9 ps of hold.

Top global route on the earlier outline
---------------------------------------

On the earlier outline and the RTL of ``ee153f0`` the top's global-route
stage stopped on 66 congested gcells west of the south pin group and in
the north strip (``top_global_route_fault.rst``). The top of ``c5ffc19``,
on the new outline, routed with no overflow and no router marker. The
stage now counts overflow from the router's stored usage, because the
router wrote later congestion reports to files of its own. The layouts of
``c5ffc19`` were counted from the report file.

SRAM pin-edge keepouts
----------------------

Before the Metal4 and Metal5 keepouts 3 um inside each SRAM's pin edge,
five nets of the slice of ``8ac1cf8`` crossed an SRAM on Metal4 past its
pin edge (``rc_calibration.rst``).

Top clock tree by release
-------------------------

The top's clock has one delay segment per strip. On the layouts of
``86119be`` (release 1.0) it had 15 delay stages in all, against about 400
before the segments, and the slice feeds lay within 4 ps at the clock-tree
stage. On the top of ``d9ce681`` (release 1.1) the slices' first registers
lay within 21 ps of each other in flat timing, with the feed tree on twice
the spacing. The top of ``8b1d37e`` (release 1.2) has 14 delay stages
(``signoff_8b1d37e.rst``).

Detailed routing at the top
---------------------------

Detailed routing at the top spent 10 to over 40 minutes on one tile in the
third iteration of an antenna round, on one thread (``top_rebuild.rst``).
The global-route stage now repairs antennas on its final routes, and the
antenna round of record took 6 minutes.

Test command times
------------------

``make ci`` from a clean clone with an empty ``HOME`` on 15 cores:

.. list-table::
   :header-rows: 1

   * - Commit
     - Wall time
     - Top's mutant group
     - Load on the machine
   * - ``268ea68``
     - 19 min 28 s
     - 1,166 s
     - other runs, load average about 16
   * - ``8b1d37e``
     - 17 min 45 s
     - 1,062 s
     - a ``make signoff`` of the same commit

The mutant groups run on one core each, and the top's group sets the time.
