Sign-off runs of record at ``d9ce681``
=====================================

``d9ce681`` differs from ``86119be`` (release 1.0) in the top's clock-tree
stage only: the top's registers targeted 0.08 ns earlier (``609fbec``) and
the seven nets of the slice feed tree on twice the spacing on Metal4 and
Metal5 (``76f8338``), for the flat clock spread (``runs/top_target_offset.rst``).
The slice's files are those of ``86119be``, and its layout and sign-off
record (``runs/signoff_86119be.rst``) stand unchanged.

The top was built from the clock-tree stage on by ``make top-backend`` (8
threads) in a worktree with the same flow files, and its stage folder was
taken into the main build with the stages' checksums, which ``make
top-backend`` then found up to date (only the GDS merge ran again).

Top
---

``signoff run -j 8 --record signoff/hst_top.toml``, about 47 minutes (DRC,
the last group to end, at 2,828 s), on the slice's views and its sign-off
report, with the pending list empty::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 72 s
    PASS  bench        15 of 15 items passed, 83 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  crossings    9 of 9 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 139 s
    PASS  electrical   28 of 28 items passed, 144 s
    PASS  corners      15 of 15 items passed, 149 s
    PASS  slack        63 of 63 items passed, 150 s
    PASS  rtl          6 of 6 items passed, 199 s
    PASS  coverage     4 of 4 items passed, 202 s
    PASS  macros       7 of 7 items passed, 279 s
    PASS  constrained  26 of 26 items passed, 282 s
    PASS  clocks       24 of 24 items passed, 283 s
    PASS  exceptions   3 of 3 items passed, 284 s
    PASS  sdc          33 of 33 items passed, 286 s
    PASS  power        4 of 4 items passed, 350 s
    PASS  routing      6 of 6 items passed, 350 s
    PASS  ir           2 of 2 items passed, 410 s
    PASS  gatesim      22 of 22 items passed, 488 s
    PASS  lvs          10 of 10 items passed, 551 s
    PASS  mutants      2 of 2 items passed, 664 s
    PASS  drc          3 of 3 items passed, 2828 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hst_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures: setup +0.371 ns at slow, hold +0.042 ns at fast (+0.082 ns at
``86119be``), power 99.697 mW (99.864), cell area 488,658 um2, wire
1,797,900 um, die 5,508,450 um2, 35,889 timed endpoints, 20 exceptions.
Largest clock-pin slew 0.149 ns at the slowest corner (flow's finish
report; the clocks group passes). The route stage ended with 0 markers.

Own checks
----------

``make -k own-checks NETLIST_STAGE=final`` on the same layouts, 19 min 14 s:

- rule check: every rule met at both levels, every planted fault caught;
  clock above the leaf level on Metal4 and Metal5 95.9% in the slice and
  95.2% at the top (95.9% at ``86119be``: the feed nets' wider spacing
  moved some leaf wiring), padding 0, reserved-track shapes 0
  (``runs/rules_hst_slice.txt``, ``runs/rules_hst_top.txt``);
- flat timing passes, and catches its planted clock delay::

    func     slow  setup worst slack    0.343 ns  TNS     0.000 ns
    func     slow  hold  worst slack    0.186 ns  TNS     0.000 ns
    clk_core slow  top register          3761 sinks 2.326 to 2.628 ns
    clk_core slow  u_slice0 register     1448 sinks 2.430 to 2.749 ns
    clk_core slow  u_slice1 register     1448 sinks 2.433 to 2.753 ns
    clk_core slow  u_slice2 register     1448 sinks 2.412 to 2.732 ns
    clk_core slow  u_slice3 register     1448 sinks 2.412 to 2.732 ns
    clk_core slow  insertion 2.184 to 2.753 ns, spread 0.569 ns over 9585 sinks
    shift    slow  setup worst slack    0.902 ns  TNS     0.000 ns
    capture  slow  setup worst slack    0.902 ns  TNS     0.000 ns
    func     fast  hold  worst slack    0.062 ns  TNS     0.000 ns
    clk_core fast  insertion 0.954 to 1.257 ns, spread 0.303 ns over 9585 sinks
    shift    fast  hold  worst slack    0.065 ns  TNS     0.000 ns
    capture  fast  hold  worst slack    0.062 ns  TNS     0.000 ns
    PASS flat timing

  The slices' first registers lie within 21 ps of each other at slow and
  16 ps at fast;
- floorplan check passes at both levels;
- scan shift on the routed netlists: 2 of 2 chains in the slice, 11 of 11
  at the top, planted faults caught;
- four-state runs on the RTL and on the routed netlists: no unknown
  control output after reset at either level, forced unknowns caught.

Release run
-----------

``signoff run -j 7 --release --out build/signoff/hst_top_release
signoff/hst_top.toml`` on the same top, after the run above had written
its figures to ``runs/signoff.csv``, about 19 minutes (DRC at 694 s):
``SIGNOFF PASS hst_top: 31 passed; not applicable: frozen, rebuilt,
faults``, its record group comparing 18 of 18 figures.

Clean-checkout run
------------------

``make signoff`` ran as one command in a fresh clone of ``861f8b0`` (the
flow of ``d9ce681``) with an empty build folder, from 05:28:51 to 07:59:49
UTC: 9,058 s of wall time, 8 threads a tool, on 15 cores shared with the
runs above. It exited with an error for one own check:

- slice: ``SIGNOFF PASS hst_slice: 28 passed``, the same layout as the run
  of record (``final.odb`` md5 ``303bb939`` in both), setup +0.328 ns, hold
  +0.062 ns, 19.919 mW; lock and record are not applicable in a clone
  outside the project's folder;
- top: ``SIGNOFF PASS hst_top: 29 passed``; setup +0.374 ns, hold
  +0.045 ns, 99.704 mW, against +0.371, +0.042 ns and 99.697 mW above. Its
  layout is not the one above (md5 ``2d426b20`` and ``84c4e54d``): the
  clock-tree stage of this flow did not repeat (``runs/top_cts_repeat.rst``);
- rule check: every rule met at both levels (95.2% at the top), every
  planted fault caught; floorplan check, scan shift (2 of 2, 11 of 11) and
  the four-state runs on the RTL and routed netlists pass, with their
  planted faults caught;
- flat timing stopped without a result. Its six mode-and-corner loads ran
  in one session, and in the sixth (capture at fast) the sign-off SDC
  helper, which the constraints source, refused ``set_input_delay`` on
  ``tdc_bin[16]``: "already has an input delay with a reference pin". The
  helper keeps the input delays set with a reference pin by object handle
  and keeps them over ``sta::clear_sta``, so a handle of the new design can
  match one of an earlier load; the runs of the same script on the layouts
  of ``d9ce681`` and on the trial layouts passed by the same chance. The
  script now times each mode and corner in a session of its own
  (``runs/flat_timing_sessions.rst``).
