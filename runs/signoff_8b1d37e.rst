Clean-checkout sign-off of ``8b1d37e``
======================================

``make signoff LAYOUT_COMMIT=8b1d37e`` ran as one command in a checkout of
``8b1d37e`` with no uncommitted change and an empty build folder on a
machine that had built nothing before, from 11:27:42 to 14:00:51 UTC:
9,189 s of wall time, 8 threads a tool, on 15 cores (``make ci`` of the
same commit shared the cores for its first 18 minutes). It rebuilt both
levels from the RTL to GDS, ran ``signoff run -j 8 --record`` on each, then
every own check, and exited without an error. ``LAYOUT_COMMIT`` only names
the commit in the rule reports.

Layouts
-------

- slice ``final.odb`` md5 ``303bb939``: the same bytes as the slice of
  ``86119be``, ``d9ce681`` and the clean run of ``861f8b0``;
- top ``final.odb`` md5 ``ac03fa2a`` and ``final.def`` md5 ``cb4a61a4``:
  the same bytes as the two builds of ``9e1072d`` in
  ``runs/top_cts_repeat.rst``, so the top now repeats exactly from one
  build folder and one machine to another. The flow's own report after
  the tree: slice feed pins 0.737 to 0.741 ns at slow (4 ps) and 0.318 to
  0.321 ns at fast, 14 delay stages of ``sg13g2_buf_8``.

Sign-off
--------

- slice: ``SIGNOFF PASS hst_slice: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record``; setup +0.328 ns, hold +0.062 ns,
  19.919 mW, figures equal to the earlier record;
- top: ``SIGNOFF PASS hst_top: 30 passed; not applicable: frozen, rebuilt,
  faults, record``, DRC the last group at 3,189 s; setup +0.349 ns at slow,
  hold +0.042 ns at fast, 99.707 mW, cell area 488,652 um2, wire
  1,798,120 um, 35,889 timed endpoints, 20 exceptions. Against the top of
  ``d9ce681`` (+0.371 ns, +0.042 ns, 99.697 mW) setup is 22 ps lower; the
  two tops differ by the order of net ids in the tree stage
  (``runs/top_cts_repeat.rst``). ``runs/signoff.csv`` holds this run's
  figures.

Own checks
----------

``make -k own-checks NETLIST_STAGE=final`` inside the same command, from
about 13:40 to 14:00:51:

- rule check: every rule met, every planted fault caught; clock above the
  leaf level on Metal4 and Metal5 95.9% in the slice and 95.3% at the top,
  padding 0, reserved-track shapes 0 (``runs/rules_hst_slice.txt``,
  ``runs/rules_hst_top.txt``);
- flat timing, each mode and corner in a session of its own, passes and
  catches its planted clock delay::

    func     slow  setup worst slack    0.343 ns  TNS     0.000 ns
    func     slow  hold  worst slack    0.186 ns  TNS     0.000 ns
    clk_core slow  top register          3761 sinks 2.322 to 2.627 ns
    clk_core slow  u_slice0 register     1448 sinks 2.430 to 2.749 ns
    clk_core slow  u_slice1 register     1448 sinks 2.433 to 2.753 ns
    clk_core slow  u_slice2 register     1448 sinks 2.412 to 2.732 ns
    clk_core slow  u_slice3 register     1448 sinks 2.412 to 2.731 ns
    clk_core slow  insertion 2.184 to 2.753 ns, spread 0.569 ns over 9585 sinks
    shift    slow  setup worst slack    0.924 ns  TNS     0.000 ns
    capture  slow  setup worst slack    0.924 ns  TNS     0.000 ns
    func     fast  hold  worst slack    0.062 ns  TNS     0.000 ns
    clk_core fast  insertion 0.954 to 1.257 ns, spread 0.304 ns over 9585 sinks
    shift    fast  hold  worst slack    0.067 ns  TNS     0.000 ns
    capture  fast  hold  worst slack    0.062 ns  TNS     0.000 ns
    PASS flat timing

  The slices' first registers lie within 21 ps of each other at slow
  (2.412 to 2.433 ns) and 17 ps at fast (1.099 to 1.116 ns);
- floorplan check passes at both levels (slice 47.8% of its placed area);
- scan shift on the routed netlists: 2 of 2 chains in the slice, 11 of 11
  at the top, and each planted fault (a cut chain, a skipped flop) caught;
- four-state runs on the RTL and on the routed netlists: no unknown
  control output after reset at either level, forced unknowns caught.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``8b1d37e`` with an empty build folder and
an empty ``HOME``, beside the run above: ``ci: every check passed`` in
17 min 45 s.

Release runs
------------

After the run above had written its figures to ``runs/signoff.csv``, on the
same layouts, side by side from 14:09 UTC:

- ``signoff run -j 6 --release --out build/signoff/hst_slice_release
  signoff/hst_slice.toml``: ``SIGNOFF PASS hst_slice: 30 passed; not
  applicable: frozen, rebuilt, levels, faults``, its record group
  comparing 17 of 17 figures (DRC at 379 s);
- ``signoff run -j 8 --release --out build/signoff/hst_top_release
  signoff/hst_top.toml``: ``SIGNOFF PASS hst_top: 31 passed; not
  applicable: frozen, rebuilt, faults``, 18 of 18 figures (DRC at 645 s).
