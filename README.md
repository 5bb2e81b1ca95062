# Seoul-HST histogram engine

The histogram engine of a 16-zone SPAD time-of-flight sensor, in IHP SG13G2 at 137.5 MHz. It takes up
to four TDC timestamps a cycle, builds a 512-bin phase-vernier histogram for each zone in sixteen SRAMs,
filters each histogram, finds and fits its peak, and reports one 48-bit distance result per zone and
frame on a valid/ready stream. An APB4 port on its own clock configures it. The block is `hst_top`,
which holds four hardened copies of `hst_slice` in a row, each with four 256 x 32 two-port SRAMs.

<img src="runs/hst_top_final.png" alt="Routed top level: four slices in a row, the top's logic in the strips above and below" width="480">

## Releases

A checkout holds the branch `main` and no tags, so a release is named by its commit. Its flow, RTL and
constraints are those that built its layouts, and `signoff run --record` and `--release` passed on them.

| Release | Commit | Layouts | Record | Notes |
|---|---|---|---|---|
| 1.0 | `ec95bd1` | both levels of `86119be` | `runs/signoff_86119be.rst` | every own check passes but flat timing, whose clock spread is 0.610 ns at slow against the specification's 0.6 ns |
| 1.1 | `86b34ff` | slice of `86119be`, top of `d9ce681` | `runs/signoff_d9ce681.rst` (slice in `runs/signoff_86119be.rst`) | every own check passes |
| 1.2 | `6c9e410` | both levels of `8b1d37e` | `runs/signoff_8b1d37e.rst` | both levels rebuilt from the RTL by one `make signoff`, every own check passes |
| 1.3 | `56364ef` | both levels of `56364ef` | `runs/signoff_56364ef.rst` | one `make signoff` and one `make views` from a clean checkout; balanced scan chains, SDC views that read alone, reserved lines checked in the layouts and the abstracts, worst paths in the record |
| 1.4 (not released) | — | slice of `56364ef`; top: the ECO of `6092766` on the routed top of `56364ef` | `runs/eco_blanking.rst` | near-field blanking (`BLANK`) as an ECO: 918 cells added, 52 swept, none moved; not signed off, one register of the ECO's netlist differs (below) |

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold,
with 5% OCV and 0.22 ns of setup uncertainty. The top is timed on the slice's Liberty views, except in
flat timing. Records are in `runs/`. Figures are from the clean-checkout run of release 1.3 (`56364ef`,
`signoff_56364ef.rst`) unless a row names another, and its slice is byte for byte that of every release
since 1.0.

| Target | Limit | Measured | Run | Commit, record | Status |
|---|---|---|---|---|---|
| Slice cells | 18,000 planned, 36,000 limit | 18,015 synthesized | slice sign-off, size | `56364ef`, `signoff_56364ef.rst` | met |
| Top cells | 11,000 planned, 22,000 limit | 19,370 synthesized (19,374 at `ee153f0`, broken down by unit in the specification's Sizes section) | top sign-off, size | `56364ef`, `signoff_56364ef.rst` | within limit, 76% over plan |
| Throughput | 1,000 hits per 1,000 cycles on the worst lane | 1,000 with the TDC gate open; 505 over the whole frame period | bench `test=workload`, both sign-off runs | `56364ef`, `signoff_56364ef.rst` | met |
| Frame report time | at most 1,200 cycles | 1,160 | bench `test=workload` | `56364ef`, `signoff_56364ef.rst` | met |
| Bench from random starts | every run passes | 120 of 120 runs, Verilator seeds 1 to 8 | `make bench-seeds-check` | `16791fe`, `mutants.rst` | met |
| Mutants | 26 of 30 and 14 of 20 | pass at both levels; survivors listed with reasons | sign-off mutants | `56364ef`, `signoff_56364ef.rst`; survivors at `16791fe`, `mutants.rst` | met |
| Coverage | 90% of lines and branches | 100% at both levels, one unreachable arm excluded | sign-off coverage | `56364ef`, `signoff_56364ef.rst` | met |
| Slice outline | 1,035,000 to 1,055,000 um2 | 896.16 x 1169.28 um, 1,047,858 um2 | slice sign-off, goals | `56364ef`, `signoff_56364ef.rst` | met |
| Slice utilization, routed | 48% | 47.8%; bands S 16.3%, C 56.4%, N 36.9% | floorplan check | `56364ef`, `signoff_56364ef.rst` (47.8%); the bands from the check of `86119be`, in no record | met |
| Slice setup and hold | 0 ns in every mode | setup +0.328 ns, hold +0.062 ns | slice sign-off | `56364ef`, `signoff_56364ef.rst` | met |
| Slice DRC, LVS, routing, antennas | no violation | all pass; the router ends with 0 markers | slice sign-off, route stage | `56364ef`, `signoff_56364ef.rst` | met |
| Slice electrical | Liberty and sign-off limits | all pass; 0 clock nets over a fanout of 8 | slice sign-off | `56364ef`, `signoff_56364ef.rst` | met |
| Slice clock | insertion at most 5.1 ns, sink slew at most 150 ps | clocks group passes; registers and SRAM pins 1.586 to 2.110 ns at slow, largest clock-pin slew 77 ps at slow | slice sign-off, finish stage | `86119be`, `signoff_86119be.rst` (clocks group); the arrivals and slew from the finish report, in no record | met |
| Slice clock above the leaf level on Metal4 and Metal5 | at least 95% | 95.9% | rule check | `56364ef`, `rules_hst_slice.txt` | met |
| Slice padding, reserved tracks | 0, 0 | 0, 0 | rule check | `56364ef`, `rules_hst_slice.txt` | met |
| Slice IR drop and power | 2.0%; recorded | pass; 19.919 mW | slice sign-off | `56364ef`, `signoff_56364ef.rst` | met |
| Top outline | at most 5,550,000 um2, about 2.5:1, slices in a row, channels at most 40 um | 3695.52 x 1490.58 um, 5,508,450 um2, 2.48:1, channels 30.24 um | top floorplan check, sign-off goals | `56364ef`, `signoff_56364ef.rst` | met |
| Top setup and hold | 0 ns in every mode | setup +0.439 ns, hold +0.052 ns; the slack group passes in func, shift and capture (+0.349 and +0.042 ns in release 1.2) | top sign-off | `56364ef`, `signoff_56364ef.rst` | met |
| Top electrical | Liberty and sign-off limits | all pass | top sign-off | `56364ef`, `signoff_56364ef.rst` | met |
| Top clock slew | at most 150 ps at the sinks | clocks group passes; largest clock-pin slew 149 ps at slow | top sign-off, finish stage | `56364ef`, `signoff_56364ef.rst`; slew in `top_cts_repeat.rst` (same top) | met |
| Top clock above the leaf level on Metal4 and Metal5 | at least 95% | 95.1% (95.3% in release 1.2), with 14 delay stages | rule check | `56364ef`, `rules_hst_top.txt` | met |
| Top padding, reserved tracks | 0, 0 | 0, 0 | rule check | `56364ef`, `rules_hst_top.txt` | met |
| Top DRC, LVS, routing, antennas, IR drop | no violation, 1.0% drop | all pass | top sign-off | `56364ef`, `signoff_56364ef.rst` | met |
| Top power | recorded | 99.85 mW (99.71 mW in release 1.2), each slice at the power of its own run | top sign-off | `56364ef`, `signoff_56364ef.rst`; `c5ffc19` in `history.rst` | recorded |
| Flat timing, slack | setup and hold met in every mode | setup +0.343 ns (func), +0.563 ns (shift, capture); hold +0.052 ns at fast | flat timing (`scripts/flat_timing.tcl`) | `56364ef`, `signoff_56364ef.rst` | met |
| Flat timing, clock | spread at most 0.6 ns, insertion at most 5.1 ns | spread 0.562 ns at slow (2.188 to 2.750 ns) and 0.297 ns at fast over 9,585 sinks (0.569 ns in release 1.2, 0.610 ns in release 1.0) | flat timing | `56364ef`, `signoff_56364ef.rst`; release 1.0 in `top_target_offset.rst` | met |
| Slice feeds | within about 50 ps | 15 ps at slow, 11 ps at fast (first register of each slice) | flat timing | `56364ef`, `signoff_56364ef.rst` | met |
| Scan shift on the routed netlists | every chain | 11 of 11 chains at the top, 2 of 2 in the slice, planted faults caught; the ten `clk_core` chains hold 955 to 957 flops (724 to 1,881 in release 1.2), within the 5% balance | `make scan-check NETLIST_STAGE=final` | `56364ef`, `signoff_56364ef.rst` | met |
| Four-state run of the routed netlists | no control output unknown after reset | none at either level, on the RTL and on the routed netlists | `make netlist-x-check NETLIST_STAGE=final` | `56364ef`, `signoff_56364ef.rst` | met |
| Reserved Metal5 lines in the layouts | a 0.20 um line on every track meets the kit's Metal5 rules | 0 markers at both levels with every line drawn over the GDS; planted faults caught | `make lines-check` | `56364ef`, `signoff_56364ef.rst`, `reserved_lines.rst` | met |
| Reserved Metal5 lines in the abstracts | the router's check passes with every line drawn | 0 markers at both levels; the cover without `DESIGNRULEWIDTH` fails at drawn widths | `make lines-check` | `56364ef`, `reserved_lines.rst` | met |
| SDC views | each port group's slack within 1 ps of the sign-off SDC's, at slow and fast | 84 of 84 port-group figures agree to the picosecond, each view naming sign-off's reference pin; planted faults caught | `make views` | `56364ef`, `signoff_56364ef.rst` | met |

## Status

Closed:
- Release 1.3: `SIGNOFF PASS` at both levels of `56364ef` with an empty pending list, after one `make
  signoff` from a clean checkout, every own check, `make views` with its view checks and both
  release runs passing. Its layouts repeat exactly from build to build.
- Review rows R1 to R8, P1 to P5, T1, and E2, E3 and E5: port budgets count from the level's mean
  clock arrival, and the SDC views write out sign-off's reference pin; the top's flops follow each slice
  chain, so the ten `clk_core` chains hold 955 to 957 flops; the Metal5 cover carries
  `DESIGNRULEWIDTH`, and the reserved lines are checked in both layouts and both abstracts.
- The specification, interface, model and bench of release 1.4's blanking (`eco/blanking.patch`): the
  patched bench's 16 runs, its coverage and its mutants pass in sign-off. Review rows B1 to B5, C1 to
  C5, E1 and E4 are closed.
- The model with its R1 sweep, the top bench (eleven runs), the slice bench, mutants and coverage in CI,
  and constraints for `func`, `shift` and `capture`.
- The RTL of release 1.3, frozen at `7ad9a86`. A change needs a reason from a report, the review table or
  a failing test (three since freeze, listed in `runs/history.rst`).

Open:
- Release 1.4, near-field blanking (`BLANK`) as an ECO on the released top (`runs/eco_blanking.rst`,
  the ECO of `6092766`). Blanked bins enter the peak lanes as -2^27 and the ambient is corrected back
  to the unblanked sum over 512, which fixed review row B1; rows B1 to B5, C1 to C5, E1 and E4 are
  closed in `doc/design_review.rst`. The ECO keeps 476 routed gates with new inputs, adds 918 cells
  (42 of them diodes) and sweeps 52, moves no start cell, and routes with 0 markers and 0 antenna
  nets; its top has setup +0.356 ns and hold +0.023 ns. Every own check passes on it but the
  abstract half of the line check, which ran before the ECO's LEF existed, and its views pass the view
  check. `signoff run` on `hst_top_eco` passed 26 groups, frozen among them, but equiv, rtl and
  gatesim fail on one register: `BLANK` bit 8's write enable was taken from a routed net that differs
  only at the other byte strobe. LVS stopped because the build folder held no slice sign-off, and
  DRC had not finished when this was written. The transplant now proves its matches exhaustively on
  small cones (`e1d68c5`), and the ECO it makes passes equiv, rtl, gatesim, LVS and frozen, but its
  route ends with 2 router markers and 1 antenna net near the frame copy's new nets, so it has no full
  sign-off. No clean-checkout `make signoff` has run with the ECO in it.
- The ECO stage of the flow (`make slice-eco`, `make top-eco`), out of the flow's chain because the router
  cannot read back a saved database (`runs/eco_attempts.rst`). No layout of record needs it.

Known weaknesses (records in `runs/`):
- Flat timing grounds the coupling of the 12 nets that join two slice ports (`top_rebuild.rst`).
- The Metal5, TopMetal1 and TopMetal2 estimates were measured on `714dfd1` (`rc_calibration.rst`).
  A layout that routes much differently needs them measured again.
- The slice's global route can still stop on GRT-0229 at a rebuild (`top_global_route_fault.rst`).
- No signal wire can cross the band 3 um inside an SRAM's pin edge on Metal4 or Metal5.
- A race in sign-off ("Text file busy") can stop an eight-core mutant group. `make ci` runs them on one core.
- Which change cleared the slice's SRAM pin-edge markers at `5492f61` was not isolated (`slice_sram_edge.rst`).
- GDS and SPEF headers hold their write time, so only the databases and DEFs repeat exactly.
- Own checks load one design a session, as sign-off's SDC script outlives `sta::clear_sta`
  (`flat_timing_sessions.rst`).
- `flow/cts_top.tcl` and `flow/global_route.tcl` repeat lines of the flow, so a fix goes in both copies.
- With the kit's technology LEF, a router reads every obstruction at the layer's width, so the abstract
  check shows the cover's `DESIGNRULEWIDTH` only at drawn widths (`reserved_lines.rst`).
- The path report (`make path-report`) has no planted fault, and the typical-corner SDC views are not
  compared with the sign-off SDC.
- An antenna round at the top has run over 40 minutes on one tile, on one thread (`top_rebuild.rst`).
- The slices are assumed to run in lockstep, with `cfg_taps` unregistered in the top.
- A `GUARD` write of 0x40 stores 0.
- Surviving mutants, the tap sweep's reach and the bench's gaps are listed in `mutants.rst`. On the
  patched RTL one more survives, `limit != 0` with a bit held at 1, which changes only a flag that the
  edge rule sets already.
- The ECO's transplant takes a routed net by its simulated function; only cones of at most 20 leaves
  are proved, larger ones rest on 98,304 patterns. Its antenna diodes can leave router markers that
  the marker rounds do not clear, as in the run after `e1d68c5`.
- The ECO's rule check met the clock-layer rule at exactly 95.0%.

## Tools and use

You need the installed `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS
counts as signed off. You also need Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3, GNU make, the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow
platform under `$FLOW_HOME`. Make `build/` a link to a scratch folder before your first run, because the
flow writes large databases there. A stage reruns when the content of its inputs changes.

| Command | Result |
|---|---|
| `make ci` | the test command: model, bench, bench from random starts 1 to 8, mutants, coverage, slice flow to placement with its floorplan and flow gate checks, and `signoff run --early` on both levels (2,040 s at `56364ef` on 15 cores shared with the release run; 17 min 45 s at `8b1d37e`) |
| `make slice`, `make top`; `make slice-backend`, `make top-backend` | each level to placement (the top on the slice's views); each level through clock tree, routing, fill and GDS, and its timing views, in `build/<level>/` |
| `make signoff` | both levels to GDS, then the blanking ECO on the routed top, `signoff run --record` on the slice, the top and `hst_top_eco`, and every own check on the base levels and on the ECO's top (8,816 s at `56364ef` on 15 shared cores, before the ECO was added; not run since) |
| `make -f eco/eco.mk eco-blanking`, `eco-own-checks`, `eco-views` | the ECO's top in `build/hst_top_eco/` from the released top, the own checks on it, and its views in `build/views/hst_top_eco/` with the view check |
| `make path-report` | the five worst setup and hold paths of each level and mode, and each interface's clock arrival, in `build/reports/` |
| `make lines-check` | the reserved Metal5 lines drawn over each level's GDS under the kit's rules, and over each abstract under the router's check |
| `make views` | the hand-off views of both levels in `build/views/<level>/`, with an SDC view for each mode and corner, each read back and the SDC views compared with the sign-off SDC |
| `make scan-check x-check netlist-x-check rules-check flat-timing final-floorplan-check` | the own checks, each seen to fail on a planted fault; add `NETLIST_STAGE=final` for the routed netlists |
| `make vectors` | the vector cases in `tests/cases/`, regenerated from the reference model |

## Documents

The documents in `doc/`, each titled *Seoul-HST histogram engine:* and its name, are the *specification*,
the *interface*, the *design review* (findings, fixes and their tests) and the *integration notes*.
`runs/runs.rst` lists every run with its record, and `runs/history.rst` holds the earlier status.
