# Seoul-HST histogram engine

The histogram engine of a 16-zone SPAD time-of-flight sensor, in IHP SG13G2 at 137.5 MHz, with a
150 MHz grade in preparation as release 2.0. It takes up
to four TDC timestamps a cycle, builds a 512-bin phase-vernier histogram for each zone in sixteen SRAMs,
filters each histogram, finds and fits its peak, and reports one 48-bit distance result per zone and
frame on a valid/ready stream. An APB4 port on its own clock configures it. The block is `hst_top`,
which holds four hardened copies of `hst_slice` in a row, each with four 256 x 32 two-port SRAMs.

<img src="runs/hst_top_final.png" alt="Routed top level: four slices in a row, the top's logic in the strips above and below" width="480">

## Releases

A checkout holds the branch `main` and no tags, so a release is named by its commit. Its flow, RTL and
constraints are those that built its layouts, and `signoff run --record` and `--release` passed on them.
Release 1.4 changes the top by an ECO: its RTL is release 1.3's with `eco/blanking.patch` applied, and
its top is built from release 1.3's routed top by `make -f eco/eco.mk eco-blanking`. To rebuild it, check
out `7871770` (or `ba8b7f4`, the commit its ECO ran from) and run `make signoff` there, which builds release
1.3's levels and then the ECO.

The branch now holds the sources of release 2.0: the blanking change is in the RTL, model, bench and
vectors, and `make` builds both levels from them at the 150 MHz grade's period (6.666 ns). Each level is
signed off at both grades on the same layouts, by `signoff/hst_slice.toml` and `signoff/hst_top.toml`
(137.5 MHz) and `signoff/hst_slice_150.toml` and `signoff/hst_top_150.toml` (150 MHz). The constraints
take the core period from `CORE_PERIOD_NS`, which each configuration sets for its modes. The ECO scripts
under `eco/` stay as the procedure for the next ECO. They patch the sources with `eco/blanking.patch`,
which is now already applied, so on this branch they serve as a template and run only from release
1.4's commit.

| Release | Commit | Layouts | Record | Notes |
|---|---|---|---|---|
| 1.0 | `ec95bd1` | both levels of `86119be` | `runs/signoff_86119be.rst` | every own check passes but flat timing, whose clock spread is 0.610 ns at slow against the specification's 0.6 ns |
| 1.1 | `86b34ff` | slice of `86119be`, top of `d9ce681` | `runs/signoff_d9ce681.rst` (slice in `runs/signoff_86119be.rst`) | every own check passes |
| 1.2 | `6c9e410` | both levels of `8b1d37e` | `runs/signoff_8b1d37e.rst` | both levels rebuilt from the RTL by one `make signoff`, every own check passes |
| 1.3 | `56364ef` | both levels of `56364ef` | `runs/signoff_56364ef.rst` | one `make signoff` and one `make views` from a clean checkout; balanced scan chains, SDC views that read alone, reserved lines checked in the layouts and the abstracts, worst paths in the record |
| 1.4 | `7871770` | slice of `56364ef`; top: the ECO of `ba8b7f4` on the routed top of `56364ef` | `runs/eco_blanking.rst` | near-field blanking (`BLANK`) as an ECO: 876 cells added (and 47 antenna diodes), 52 swept, none moved; `SIGNOFF PASS` on `hst_top_eco`, every own check and the view check pass |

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
| Bench from random starts | every run passes | 128 of 128 runs, Verilator seeds 1 to 8 | `make bench-seeds-check` | `6cdbb01` (`grade150_builds.rst`, "Top rebuilt with the BUSY change") | met |
| Mutants | 26 of 30 and 14 of 20 | pass at both levels; survivors listed with reasons | sign-off mutants | `56364ef`, `signoff_56364ef.rst`; survivors at `16791fe`, `mutants.rst` | met |
| Coverage | 90% of lines and branches | 100% at both levels; the top 592 of 592 lines and 232 of 232 branches at both grades with nothing excluded (release 1.3 excluded the fit's negative-amplitude arm, which blanking makes reachable) | sign-off coverage | top at `6cdbb01` (`grade150_builds.rst`, "Top rebuilt with the BUSY change"); slice `56364ef`, `signoff_56364ef.rst` | met |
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
| Antenna ratio on the GDS, with the wire and gates inside the SRAMs and slices | at most 200 on every gate, a diode counting only from the metal that joins it | no gate over at either level (the slice of `b5d2931`: 4 gates on two SRAM input nets, at 262.0 and 213.1) | `make antenna-check` | slice of `6f998d0`, top of `a8609cc`, `antenna_gds.rst` | met; not measured on releases 1.0 to 1.4 |
| Top power | recorded | 99.85 mW (99.71 mW in release 1.2), each slice at the power of its own run | top sign-off | `56364ef`, `signoff_56364ef.rst`; `c5ffc19` in `history.rst` | recorded |
| Flat timing, slack | setup and hold met in every mode | setup +0.343 ns (func), +0.563 ns (shift, capture); hold +0.052 ns at fast | flat timing (`scripts/flat_timing.tcl`) | `56364ef`, `signoff_56364ef.rst` | met |
| Flat timing, clock | spread at most 0.6 ns, insertion at most 5.1 ns | spread 0.562 ns at slow (2.188 to 2.750 ns) and 0.297 ns at fast over 9,585 sinks (0.569 ns in release 1.2, 0.610 ns in release 1.0) | flat timing | `56364ef`, `signoff_56364ef.rst`; release 1.0 in `top_target_offset.rst` | met |
| Slice feeds | within about 50 ps | 15 ps at slow, 11 ps at fast (first register of each slice) | flat timing | `56364ef`, `signoff_56364ef.rst` | met |
| Scan shift on the routed netlists | every chain | 11 of 11 chains at the top, 2 of 2 in the slice, planted faults caught; the ten `clk_core` chains hold 955 to 957 flops (724 to 1,881 in release 1.2), within the 5% balance | `make scan-check NETLIST_STAGE=final` | `56364ef`, `signoff_56364ef.rst` | met |
| Four-state run of the routed netlists | no control output unknown after reset | none at either level, on the RTL and on the routed netlists | `make netlist-x-check NETLIST_STAGE=final` | `56364ef`, `signoff_56364ef.rst` | met |
| Reserved Metal5 lines in the layouts | a 0.20 um line on every track meets the kit's Metal5 rules | 0 markers at both levels with every line drawn over the GDS; planted faults caught | `make lines-check` | `56364ef`, `signoff_56364ef.rst`, `reserved_lines.rst` | met |
| Reserved Metal5 lines in the abstracts | the router's check passes with every line drawn | 0 markers at both levels; the cover without `DESIGNRULEWIDTH` fails at drawn widths | `make lines-check` | `56364ef`, `reserved_lines.rst` | met |
| SDC views | each port group's slack within 1 ps of the sign-off SDC's, at slow and fast | 84 of 84 port-group figures agree to the picosecond, each view naming sign-off's reference pin; planted faults caught | `make views` | `56364ef`, `signoff_56364ef.rst` | met |
| Release 1.4 top, sign-off | `SIGNOFF PASS` | 31 groups pass, equiv against the resynthesized patched RTL among them; setup +0.341 ns, hold +0.057 ns, 100.52 mW, IR drop 0.163% | `signoff run --record signoff/hst_top_eco.toml` | ECO of `ba8b7f4`, `eco_blanking.rst` | met |
| Release 1.4 ECO goals | cells added at most 1,752, removed at most 104, start cells moved 0, nets rerouted at most 9,412 | 876 (47 antenna diodes besides), 52, 0, 4,256 | sign-off goals and frozen | ECO of `ba8b7f4`, `eco_blanking.rst` | met |
| Release 1.4 own checks and views | as for release 1.3 | all pass and catch their planted faults: clock on Metal4 and Metal5 95.1%, flat setup +0.341 ns and hold +0.057 ns, spread 0.583 ns at slow, `clk_core` chains 955 to 970 flops, no unknown output, reserved lines clean in the GDS and the LEF; the view check passes | `make -f eco/eco.mk eco-own-checks`, `eco-views` | ECO of `ba8b7f4`, `eco_blanking.rst`, `rules_hst_top_eco.txt` | met |

## Status

Closed:
- Release 1.3: `SIGNOFF PASS` at both levels of `56364ef` with an empty pending list, after one `make
  signoff` from a clean checkout, every own check, `make views` with its view checks and both
  release runs passing. Its layouts repeat exactly from build to build.
- Review rows R1 to R8, P1 to P5, T1, and E2, E3 and E5: port budgets count from the level's mean
  clock arrival, and the SDC views write out sign-off's reference pin; the top's flops follow each slice
  chain, so the ten `clk_core` chains hold 955 to 957 flops; the Metal5 cover carries
  `DESIGNRULEWIDTH`, and the reserved lines are checked in both layouts and both abstracts.
- Release 1.4, near-field blanking (`BLANK`) as an ECO on release 1.3's routed top
  (`runs/eco_blanking.rst`): `SIGNOFF PASS` on `hst_top_eco` (the ECO of `ba8b7f4`) with an empty
  pending list, its release run, every own check on its layout and the view check on its views.
  Blanked bins enter the peak lanes as -2^27 and the ambient is corrected back to the unblanked sum
  over 512. The ECO keeps 476 routed gates with new inputs, adds 876 cells and 47 antenna diodes,
  sweeps 52 (each named under the frozen table's except), moves no start cell and reroutes 4,256
  nets; setup +0.341 ns, hold +0.057 ns, power 100.52 mW (release 1.3: +0.439 ns, +0.052 ns,
  99.85 mW). Review rows B1 to B5, C1 to C5, E1 and E4 are closed in `doc/design_review.rst`.
- `make signoff` from a clean checkout of `ba8b7f4` rebuilt both base levels byte for byte (slice and
  top `final.odb` as release 1.3's) and the ECO's top byte for byte (`final.odb` md5 `91430953`, the
  layout signed off above); `SIGNOFF PASS` on `hst_slice`, `hst_top` and `hst_top_eco` there, with every
  own check passing, in 2 h 49 min on 15 shared cores (`runs/eco_blanking.rst`). `make views` was not
  run from a clean checkout for release 1.4.
- The specification, interface, model and bench of release 1.4's blanking (`eco/blanking.patch`): the
  patched bench's 16 runs, its coverage and its mutants pass in sign-off. Review rows B1 to B5, C1 to
  C5, E1 and E4 are closed.
- The model with its R1 sweep, the top bench (twelve runs, `back_to_back` after `registers` in one of them), the slice bench, mutants and coverage in CI,
  and constraints for `func`, `shift` and `capture`.
- The RTL of release 1.3, frozen at `7ad9a86`. A change needs a reason from a report, the review table or
  a failing test (three since freeze, listed in `runs/history.rst`).
- Antenna ratios on the GDS, with the wire and gates inside the SRAMs and slices counted: the slice
  puts an antenna cell beside every SRAM input and every gate that an SRAM output drives, and
  `make antenna-check` finds no gate over the limit on the layouts of record at either level, where
  the slice of `b5d2931` had two SRAM input nets at 262.0 and 213.1 against 200 (`antenna_gds.rst`).

- The ECO stage of the flow (`make slice-eco`, `make top-eco`), which never ran on a database of record,
  has left the flow (`runs/eco_attempts.rst`). ECOs follow the procedure under `eco/`.

Open:
- Release 2.0, the 150 MHz grade, is not released yet. The figures above are those of releases 1.3
  and 1.4. What stands (records `grade150_trial.rst` and `grade150_builds.rst`):
  - The sources hold the blanking change, the locked limits, the bench and the four configurations;
    `signoff lock` passes, and the bench passes at both periods with a frame report time of 1,165
    cycles (1,160 in release 1.4).
  - `STATUS.BUSY` is high in the cycle of each frame start, so it stays high between frames that
    start back to back (`1f19f53`). The bench's `back_to_back` test reads STATUS in every core
    cycle around such starts, with `RUN` and with a pending `ONCE`, and fails on the previous
    sequencer. The lockstep test expects that one corrected value against release 1.4.
  - The top synthesizes to 21,261 cells in sign-off's count, against the ceiling of 22,000.
  - The lockstep test against release 1.4 (`make lockstep-check`) passes with `res_ready` high, under
    random stalls and in its STATUS polling run. Its three runs in which the receiver stalls just
    after a frame's last word are listed misses: the readout start waits for an empty buffer, so the
    added result latency moves the next frames there (review rows D8 and D10), which no added
    latency can avoid.
  - The layouts of record are the slice of `6f998d0` and the top of `a8609cc`, built from synthesis
    in a build folder that started empty (record `antenna_gds.rst`). The slice puts an antenna cell
    beside every SRAM input and beside every gate that an SRAM output drives. The top's stages up
    to routing ran at `6f998d0`, whose flow files up to routing are those of `a8609cc`. Its clock
    ECO stage kept both strips' segments, split the north tap's net and routed the changed clock
    nets on Metal4 and Metal5, and its timing ECO stage shortened the one delay cell on a path
    under 0.1 ns of setup. No clean checkout of `a8609cc` was built. On these layouts:
    - `SIGNOFF PASS` on `hst_slice` (+0.690 ns, hold +0.045 ns, 19.792 mW) and `hst_slice_150`
      (+0.084 ns, 21.482 mW), and on `hst_top` (+0.660 ns, hold +0.045 ns, 106.45 mW) and `hst_top_150` (+0.054 ns, 115.74 mW);
    - flat timing passes at both periods: spread 0.547 ns at slow (2.149 to 2.696 ns, the top's
      registers 2.255 to 2.594 ns) and 0.275 ns at fast, setup +0.690 ns at 7.272 ns and +0.084 ns
      at 6.666 ns, hold +0.045 ns;
    - the rule check (clock above the leaf level on Metal4 and Metal5: top 96.4%, slice 96.1%),
      reserved lines, floorplan (slice 47.6%), scan shift (`clk_core` chains 1,013 to 1,015 flops)
      and the four-state runs on the routed netlists pass, each catching its planted fault;
    - the antenna check on the GDS finds no gate over its limit at either level, and fails on the
      slice of `b5d2931` and on its own planted cases;
    - `make views` passes (84 of 84 port-group figures agree within 1 ps at each grade, and its
      planted corner, lines and reference faults are caught at 150 MHz).
  - Not run on these layouts: the `--release` runs of all four configurations, `make path-report`
    and the integration figures of 2.0, so release 2.0 is not released.
  - The surviving blanking mutant is proved equivalent at the fit unit's outputs (`make mutant-proof`).
- `tool:` sign-off's antenna group runs check_antennas, which sees an SRAM pin's gate area but
  neither the SRAM's own wire nor its gates, and its DRC group runs no antenna deck. It passed the
  slice of `b5d2931`, whose GDS had two nets over the limit. `make antenna-check`, a strict copy of
  the kit's antenna deck run on each level's GDS, stands in (`antenna_gds.rst`).

Known weaknesses (records in `runs/`):
- The lockstep test runs at 7.272 ns with one fixed `pclk` phase a run, two-state, with scan off. At
  6.666 ns three core periods nearly equal one `pclk` period of the locked bench, so its 150 MHz runs
  sweep few phases of the crossing, while its 137.5 MHz runs still sweep them.
- The lockstep test keeps release 1.4's `hst_fit.sv`, `hst_peak_lane.sv` and `hst_sequencer.sv` in
  `tests/lockstep/release14/`, written from the release's commit by `lockstep.py --write-reference` with a
  checksum of every file, so those files repeat most of the RTL's lines by design.
- The timing ECO stage (`flow/timing_eco.tcl`) only shortens delay cells on paths short of setup;
  any other miss after routing has no scripted remedy.
- The clock ECO stage (`flow/clock_eco.tcl`) can only take delay out, a pair of segment stages at a time
  (0.24 and 0.32 ns in the layout of record, where it kept both strips 0.10 and 0.13 ns late), and
  plans before it splits a net over the fanout limit, whose lighter loads moved the north strip of
  `b0579c1` a further 0.13 ns early. A strip that routes early has no remedy after routing. The tree stage's estimate moved against the routed clock by -0.2 ns in
  one layout and +0.1 ns in the next.
- The view check's planted faults run at the 150 MHz grade only, and the typical-corner SDC views
  are still not compared with the sign-off SDC.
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
- SRAM inputs tied to a constant get no antenna cell. The antenna check on the GDS passes them, but
  a tie cell placed far from its pin would have only that check to catch it.
- The slices are assumed to run in lockstep, with `cfg_taps` unregistered in the top.
- A `GUARD` write of 0x40 stores 0.
- Surviving mutants, the tap sweep's reach and the bench's gaps are listed in `mutants.rst`. On the
  patched RTL one more survives, `limit != 0` with a bit held at 1. `make mutant-proof` proves it
  equivalent at the fit unit's outputs. The top's ports rest on reading `hst_top.sv`, and in scan
  capture the mutant's flag flop can differ and shift out, so it is not equivalent at the netlist in
  test mode.
- The ECO's transplant takes a routed net by its simulated function; only cones of at most 20 leaves
  are proved (857 larger ones in the run of record rest on 98,304 patterns), so sign-off's equivalence
  is what vouches for the result.
- The router's last pass can count violations that its checker, sign-off's routing group and the kit's
  DRC deck do not find (4 after the ECO's antenna stage in the run of record). The ECO's stages count
  markers with the checker (`eco_blanking_attempts.rst`).
- The ECO's clock above the leaf level on Metal4 and Metal5 is 95.1%, 0.1 point over the limit.

## Tools and use

You need the installed `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS
counts as signed off. You also need Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3, GNU make, the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow
platform under `$FLOW_HOME`. Make `build/` a link to a scratch folder before your first run, because the
flow writes large databases there. A stage reruns when the content of its inputs changes.

| Command | Result |
|---|---|
| `make ci` | the test command: model, bench at both grades' periods, the lockstep test against release 1.4, the mutant proof, bench from random starts 1 to 8, mutants, coverage, slice flow to placement with its floorplan and flow gate checks, the antenna check's planted cases, and `signoff run --early` on both levels at both grades (2,040 s at `56364ef` on 15 cores shared with the release run; 17 min 45 s at `8b1d37e`) |
| `make slice`, `make top`; `make slice-backend`, `make top-backend` | each level to placement (the top on the slice's views); each level through clock tree, routing, fill and GDS, and its timing views, in `build/<level>/` |
| `make signoff` | both levels to GDS at 6.666 ns, `signoff run --record` on the four configurations, and every own check, flat timing at both periods |
| `make -f eco/eco.mk eco-blanking`, `eco-own-checks`, `eco-views` | at release 1.4's commit: the ECO's top in `build/hst_top_eco/` from the released top, the own checks on it, and its views in `build/views/hst_top_eco/` with the view check |
| `make path-report` | the five worst setup and hold paths of each level and mode, and each interface's clock arrival, in `build/reports/` |
| `make lines-check` | the reserved Metal5 lines drawn over each level's GDS under the kit's rules, and over each abstract under the router's check |
| `make views` | the hand-off views of both levels in `build/views/<level>/`, with an SDC view for each grade (137.5 and 150 MHz), mode and corner, each read back and the SDC views compared with the sign-off SDC read at their grade's period; the planted faults run at 150 MHz |
| `make scan-check x-check netlist-x-check rules-check flat-timing final-floorplan-check` | the own checks, each seen to fail on a planted fault; add `NETLIST_STAGE=final` for the routed netlists |
| `make antenna-check` | the antenna ratio of every gate on each level's GDS, with the wire and gates inside its macros, under a strict copy of the kit's antenna deck that counts a diode only from the metal that joins it; its planted cases run first |
| `make lockstep-check` | release 1.4's RTL and the working tree's side by side on the same stimulus, comparing the acquisition ports, APB and result words, with its listed misses and a planted-fault self-test |
| `make mutant-proof` | the k-induction proof that the surviving blanking mutant leaves the fit unit's outputs unchanged, with a planted observable mutant that must fail |
| `make vectors` | the vector cases in `tests/cases/`, regenerated from the reference model |

## Documents

The documents in `doc/`, each titled *Seoul-HST histogram engine:* and its name, are the *specification*,
the *interface*, the *design review* (findings, fixes and their tests) and the *integration notes*.
`runs/runs.rst` lists every run with its record, and `runs/history.rst` holds the earlier status.
