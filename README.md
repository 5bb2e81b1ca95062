# Seoul-HST histogram engine

The histogram engine of a 16-zone SPAD time-of-flight sensor, in IHP SG13G2 at
137.5 MHz. It takes up to four TDC timestamps a cycle, builds a 512-bin
phase-vernier histogram for each zone in sixteen SRAMs, filters each histogram,
finds and fits its peak, and reports one 48-bit distance result per zone and
frame on a valid/ready stream. An APB4 port on its own clock configures it.
The block is `hst_top`, which holds four hardened copies of `hst_slice` in a
row, each with four 256 x 32 two-port SRAMs.

<img src="runs/hst_top_final.png" alt="Routed top level: four slices in a row, the top's logic in the strips above and below" width="480">

Release 1.1 is tag `v1.1` (at `86b34ff`: the slice of `86119be` and the
top of `d9ce681`). `main` adds a top clock-tree stage that writes the same
database every run (`9e1072d`) and a flat-timing check that times each mode
and corner in a session of its own (`8b1d37e`). At `8b1d37e`, one `make
signoff` from a clean checkout with an empty build folder rebuilt both
levels from the RTL, gave `SIGNOFF PASS` for the slice (29 groups) and the
top (30 groups) with an empty pending list, and passed every own check,
flat timing with a clock spread of 0.569 ns at slow against the
specification's 0.6 ns; the release runs (`signoff run --release`) of those
layouts pass at both levels (`runs/signoff_8b1d37e.rst`). Release 1.2
(tag `v1.2`) is the flow of `8b1d37e` with the record of that run. Figures below come
from the layouts of that run, unless a row names another.

## Targets and results

Each row names its run and the commit of the layout it measured. Timing is
at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V,
-40 C) for hold, with 5% OCV and 0.22 ns of setup uncertainty. The top is
timed on the slice's Liberty views, except in flat timing, which reads both
levels' netlists and parasitics.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Slice cells | 18,000 planned, 36,000 limit | 18,015 synthesized | slice sign-off, size | met |
| Top cells | 11,000 planned, 22,000 limit | 19,374 synthesized, broken down by unit in the specification's Sizes section | top synthesis | within limit, 76% over plan |
| Throughput | 1,000 hits per 1,000 cycles on the worst lane | 1,000 with the TDC gate open; 505 over the whole frame period | bench `test=workload`, both sign-off runs | met |
| Frame report time | at most 1,200 cycles | 1,160 | bench `test=workload` | met |
| Bench from random starts | every run passes | 120 of 120 runs, Verilator seeds 1 to 8 (`16791fe`) | `make bench-seeds-check` | met |
| Mutants | 26 of 30 and 14 of 20 | pass at both levels; survivors listed under Known weaknesses | sign-off mutants | met |
| Coverage | 90% of lines and branches | 100% at both levels, one unreachable arm excluded | sign-off coverage | met |
| Slice outline | 1,035,000 to 1,055,000 um2 | 896.16 x 1169.28 um, 1,047,858 um2 | slice sign-off, goals | met |
| Slice utilization, routed | 48% | 47.8%; bands S 16.3%, C 56.4%, N 36.9% | floorplan check | met |
| Slice setup and hold | 0 ns in every mode | setup +0.328 ns, hold +0.062 ns | slice sign-off | met |
| Slice DRC, LVS, routing, antennas | no violation | all pass; the router ends with 0 markers | slice sign-off, route stage | met |
| Slice electrical | Liberty and sign-off limits | all pass; 0 clock nets over a fanout of 8 | slice sign-off | met |
| Slice clock | insertion at most 5.1 ns, sink slew at most 150 ps | clocks group passes; registers and SRAM pins 1.586 to 2.110 ns at slow, largest clock-pin slew 77 ps at slow | slice sign-off, finish stage | met |
| Slice clock above the leaf level on Metal4 and Metal5 | at least 95% | 95.9% | rule check | met |
| Slice padding, reserved tracks | 0, 0 | 0, 0 | rule check | met |
| Slice IR drop and power | 2.0%; recorded | pass; 19.919 mW | slice sign-off | met |
| Top outline | at most 5,550,000 um2, about 2.5:1, slices in a row, channels at most 40 um | 3695.52 x 1490.58 um, 5,508,450 um2, 2.48:1, channels 30.24 um | top floorplan check, sign-off goals | met |
| Top setup and hold | 0 ns in every mode | setup +0.349 ns, hold +0.042 ns; the slack group passes in func, shift and capture (+0.371 and +0.042 ns on the top of release 1.1) | top sign-off (`8b1d37e`) | met |
| Top electrical | Liberty and sign-off limits | all pass | top sign-off | met |
| Top clock slew | at most 150 ps at the sinks | clocks group passes; largest clock-pin slew 149 ps at slow | top sign-off, finish stage (`8b1d37e`) | met |
| Top clock above the leaf level on Metal4 and Metal5 | at least 95% | 95.3%, with 14 delay stages (about 400 before) | rule check (`8b1d37e`) | met |
| Top padding, reserved tracks | 0, 0 | 0, 0 | rule check | met |
| Top DRC, LVS, routing, antennas, IR drop | no violation, 1.0% drop | all pass | top sign-off | met |
| Top power | recorded | 99.71 mW (107.04 mW with the old tree of about 400 stages at `c5ffc19`), each slice at the power of its own run | top sign-off (`8b1d37e`) | recorded |
| Flat timing, slack | setup and hold met in every mode | setup +0.343 ns (func), +0.924 ns (shift, capture); hold +0.062 ns at fast | flat timing (`scripts/flat_timing.tcl`, `8b1d37e`) | met |
| Flat timing, clock | spread at most 0.6 ns, insertion at most 5.1 ns | spread 0.569 ns at slow (2.184 to 2.753 ns) and 0.304 ns at fast over 9,585 sinks (0.610 ns at slow on the release 1.0 layouts) | flat timing (`8b1d37e`) | met |
| Slice feeds | within about 50 ps | 21 ps at slow, 17 ps at fast (first register of each slice) | flat timing (`8b1d37e`) | met |
| Scan shift on the routed netlists | every chain | 11 of 11 chains at the top, 2 of 2 in the slice, planted faults caught (`8b1d37e`) | `make scan-check NETLIST_STAGE=final` | met |
| Four-state run of the routed netlists | no control output unknown after reset | none at either level, on the RTL and on the routed netlists (`8b1d37e`) | `make netlist-x-check NETLIST_STAGE=final` | met |

## Status

Closed:
- specification, interface and review table, with every review row closed
  by a named run
- reference model, with the R1 sweep (`make model-check`)
- RTL of both levels at full size, frozen at `7ad9a86`, with the changes
  since listed under RTL freeze
- the top-level testbench (eleven runs) and a slice-level bench, all passing
  from eight random starts, with both figures printed; mutants and coverage
  at both levels in CI
- constraints for the `func`, `shift` and `capture` modes at both levels;
  in test mode the core reset no longer reaches a `pclk` flop, so the test
  modes meet timing (the tester's side is in the integration notes)
- both levels routed to GDS by `make`, with no router marker, on outlines
  in the locked goals: the slice at 1,047,858 um2 and 47.8% utilization,
  the top at 2.48:1
- both levels signed off (`SIGNOFF PASS`) on the layouts of `86119be`,
  with an empty pending list, and the release runs (`signoff run
  --release`) pass at both levels (`runs/signoff_86119be.rst`)
- the slice's clock: a trunk through the west side channel, a balanced tree
  in each band, the SRAMs clocked 0.3 ns ahead for their write hold, and
  leaf splits kept under the fanout limit (`runs/slice_clock_trunk.rst`,
  `runs/slice_sram_edge.rst`)
- the top's clock: one delay segment per strip (15 stages in all, about 400
  before), balanced slice feeds (within 4 ps at `86119be`, 21 ps at
  `d9ce681` with its feed spacing), gate classes, and the core
  reset as a buffer tree of 548 buffers on five levels
  (`runs/top_clock_structure.rst`)
- slew and capacitance repaired at global route with a 20% margin, after an
  SRAM data pin read 1.6% over its slew limit once extracted
  (`runs/route_repair_margin.rst`)
- the rule report on both layouts (`runs/rules_hst_slice.txt`,
  `runs/rules_hst_top.txt`) and the hand-off views with their check
  (`make views`, run on the layouts of `86119be`, `runs/views_check.rst`)
- `make ci` in 17 min 45 s at `8b1d37e` (19 min 28 s at `268ea68`)
- `make signoff` from a clean checkout of `86119be`, as one command: 9,660
  s, `SIGNOFF PASS` at both levels, and every own check passing but flat
  timing (spread 0.616 ns). Its top came out 8 ps different in setup from
  the run of record, since the top's clock-tree stage does not write the
  same database twice (`runs/signoff_86119be.rst`)
- flat timing over both levels, on the top of `d9ce681`: clock spread
  0.569 ns at slow and 0.303 ns at fast (0.610 and 0.331 ns on the release
  1.0 layouts). On those layouts the top's tree was sized on the
  placement's estimate, and routed and derated its latest registers (leaves
  at the far ends of the north tree) came out 0.41 ns later than that
  estimate, against 0.20 ns for the slices' sinks. Two changes fix it: the
  top's registers targeted 0.08 ns earlier (`609fbec`), and the slice feed
  tree's nets on twice the spacing on Metal4 and Metal5 (`76f8338`), since
  coupling on its 950 um Metal5 halves had unbalanced the feeds by 50 ps
  (`runs/top_target_offset.rst`). A shorter SRAM lead (0.25 ns) was tried
  and built the same slice, since the SRAM clock buffers hang on the tree
  net nearest the target. The top of `d9ce681` is signed off (`SIGNOFF
  PASS`, 30 groups) and passes every own check (`runs/signoff_d9ce681.rst`)
- release 1.1, tag `v1.1`: the slice of `86119be` and the top of
  `d9ce681`, each with `signoff run --record` and `signoff run --release`
  passing (`runs/signoff_d9ce681.rst`)
- the top's clock-tree stage repeats exactly: `remove_buffers` destroyed
  nets in the order of their handles (memory addresses), which gave 581
  nets other ids from run to run; fixed in `9e1072d`, and two builds then
  wrote byte-identical databases (`runs/top_cts_repeat.rst`)
- flat timing in one session a mode and corner (`8b1d37e`), since the
  sign-off SDC helper keeps its record of input delays set with a reference
  pin over `sta::clear_sta` and refused one in the clean run of `861f8b0`
  (`runs/flat_timing_sessions.rst`)
- `make signoff` from a clean checkout of `8b1d37e` with an empty build
  folder, as one command: 9,189 s, `SIGNOFF PASS` at both levels and every
  own check passing; its top is byte for byte the top of the two builds of
  `9e1072d`, and the release runs of its layouts pass (slice 30 groups,
  17 of 17 recorded figures; top 31 groups, 18 of 18)
  (`runs/signoff_8b1d37e.rst`)

Open:
- The ECO on a saved database, which the router cannot read back
  (`runs/eco_attempts.rst`). No layout of record needs it: both levels
  route clean and meet timing without it.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 and GNU make, and the IHP SG13G2 kit under `$PDK_ROOT` with
the OpenROAD flow platform under `$FLOW_HOME`.

## Use

Make `build/` a link to a scratch folder before the first run, since the flow
writes large databases there.

| Command | Result |
|---|---|
| `make ci` | the test command: model, bench, the bench from random starts 1 to 8, mutants and coverage, slice flow to placement with the floorplan and flow gate checks, and `signoff run --early` on both levels, all side by side (17 min 45 s from a clean clone with an empty HOME on 15 cores shared with a `make signoff`, at `8b1d37e`; the mutant groups run on one core each, and the top's, 1,062 s there, sets the time) |
| `make slice` | the slice to placement and its views |
| `make top` | the top to placement on the slice's views |
| `make slice-backend` | the slice through clock tree, routing, fill and GDS, and its timing views, one corner a session |
| `make slice-eco`, `make top-eco` | the ECO on a routed level, kept only if clean and no worse; out of the chain (`runs/eco_attempts.rst`) |
| `make top-backend` | the top on the slice's views through the same stages |
| `make signoff` | both levels rebuilt to GDS, then `signoff run --record` on each and every own check (9,189 s from a clean checkout of `8b1d37e` with an empty build folder, on 15 cores; `runs/signoff_8b1d37e.rst`) |
| `make views` | the hand-off views of both levels in `build/views/<level>/`: GDS, LEF, Liberty for each corner (one corner a session), netlist, SPEF and the SDC of each mode, each read back once (`runs/views_check.rst`) |
| `make scan-check x-check netlist-x-check rules-check flat-timing final-floorplan-check` | the project's own checks, each seen to fail on a planted fault; give `NETLIST_STAGE=final` for the routed netlists |
| `make vectors` | regenerates the vector cases in `tests/cases/` from the reference model |

A stage reruns when the content of its inputs changes, and each stage leaves
its database in `build/<level>/`.

## Documents

- *Seoul-HST histogram engine: specification* (`doc/plan.rst`): function,
  pipeline, floorplan, clocks, power, budgets and sizes
- *Seoul-HST histogram engine: interface* (`doc/interface.rst`): ports,
  registers, result word, colliding requests and resets
- *Seoul-HST histogram engine: design review* (`doc/design_review.rst`):
  the review findings, their fixes and the tests that cover them
- *Seoul-HST histogram engine: integration notes* (`doc/integration.rst`)
- `runs/`: the table of runs and a record of each run that decided something

## RTL freeze

The RTL is frozen at `7ad9a86`. A later RTL change needs a reason from a
report, the review table or a failing test. From freeze on, `make ci` also
runs coverage at both levels. Changes since freeze:

- `21b9ae3`, `rtl/hst_peak_lane.sv`: the pair index loads only with valid
  readout data. Reason: the routed top's netlist four-state run showed
  `scan_out[8]` unknown, since chain 8 ends on that index, which loaded an
  unknown readout index every cycle. The bench, coverage and mutants pass
  on the changed RTL.
- `ee153f0`, `rtl/hst_peak_lane.sv`: the pair data (`even`, `odd`,
  `previous_odd`) load only with valid readout data (first tried as
  `e30480e`, taken back while the top's global route stopped on it).
  Reason: on the layout of `8ac1cf8` chain 9 ends on `previous_odd[3]`, and
  the routed top's netlist four-state run showed `scan_out[9]` unknown. The
  routed top of `c5ffc19` shows no unknown output.
- `ee153f0`, `rtl/hst_apb_slave.sv`: `test_mode` holds the core reset's copy
  into the `pclk` domain inactive, and the handshake is then reset by
  `presetn` alone. Reason: the top's sign-off run at `cacef77` missed
  recovery by 6.624 ns in `shift` and `capture` on `core_rst_n` into `pclk`
  flops. Functional behaviour is unchanged; both test modes now meet timing.

## Known weaknesses

- Flat timing reads each level's SPEF into its instance. A net that joins
  two of a slice's ports (a bit the slice sends twice) is one flat net that
  neither SPEF annotates, so `scripts/merge_port_nets.py` joins the two
  levels' networks for those 12 nets, coupling capacitance taken to ground,
  and the check fails on any loaded net still without parasitics.
- The flow's estimates price Metal5, TopMetal1 and TopMetal2 at figures
  measured on the routed layouts of `714dfd1` (`scripts/rc_correlation.py`,
  `runs/rc_calibration.rst`); the kit's Metal2 to Metal4 figures stay. A
  layout that routes much differently should be measured again.
- The top's global-route stage repairs outside the flow's incremental route
  and legalizes inside it, since inside it a buffer removal taken back left
  an edge's usage at -1 (GRT-0229), and a legalization outside it made the
  next repair stop on EST-0104 (`runs/top_global_route_fault.rst`). The
  slice keeps its order, whose global routes the change leaves byte for byte
  the same, and can still meet GRT-0229 at a rebuild.
- On the earlier outline and the RTL of `ee153f0` the top's global-route
  stage stopped on 66 congested gcells west of the south pin group and in
  the north strip. The top of `c5ffc19`, on the new outline, routed with no
  overflow and no router marker. The stage now counts overflow from the
  router's stored usage, since the router wrote later congestion reports to
  files of its own; the layouts of `c5ffc19` were counted from the report
  file.
- The Metal4 and Metal5 keepouts 3 um inside each SRAM's pin edge close
  that band to every signal wire, so no wire crosses an SRAM on Metal4 past
  its pin edge; in the slice of `8ac1cf8` five nets had crossed it before.
- `make ci` runs sign-off's mutant groups on one core, the two levels side
  by side, since one CI run at eight cores stopped when sign-off could not
  start a mutant's bench ("Text file busy"), a race in the tool between
  writing a bench script and starting it. The full sign-off runs still use
  eight cores and can meet the same race.
- The slice's router markers at the upper SRAM's pin edge (8 up to
  `c5ffc19`) were gone in every build from `5492f61` on, without a change
  aimed at them; which change of the clock tree stage cleared them was not
  isolated (`runs/slice_sram_edge.rst`).
- The GDS and SPEF files carry their write time in the header, so two
  builds of the same layout differ in those bytes; the databases and DEFs
  repeat exactly at both levels.
- The sign-off SDC helper keeps, over `sta::clear_sta`, a record of the
  input delays set with a reference pin, so a script that loads a second
  design into one session can have a delay refused. Each own check that
  reads constraints loads one design a session.
- `flow/cts_top.tcl` repeats the repair sequence and the view reading of
  `flow/cts.tcl`, and `flow/global_route.tcl` repeats its legalize-and-route
  lines for the final antenna repair; a change to those files reruns their
  stages.
- The slice's LEF keeps its Metal5 cover 0.21 um from each chip line, where
  the kit asks 0.24 um for shapes of its width, so a tool that reads the
  cover as metal flags every line (`runs/views_check.rst`).
- Detailed routing at the top spent 10 to over 40 minutes on one tile in the
  third iteration of an antenna round, on a single thread; the global-route
  stage now repairs antennas on its final routes, and the round of record
  took 6 minutes.

- Surviving mutants in sign-off's mutant groups at `16791fe` (each level
  with the default draw and with `--seed 2`). No test at the level's pins
  can reach any of them:
  - top: `count < READ_WORDS` stuck at 1 in the readout of `u_slice2`,
    which reads and clears the first five words of zone 0 again after
    `st_busy` falls. Those words were cleared earlier in the same readout
    and the filter masks them, and the top sends no hit before the frame's
    last result is in the buffer, long after these clears.
  - top, `--seed 2`: `copy_gains` without its reset, which every readout
    start loads before a fit reads it. `sample_read` (`u_slice2`, bank 1)
    and `update_clear` (`u_slice0`, bank 0) without their resets, which a
    reset with the clock running clears at its first edge, and which after
    a reset with the clocks stopped add one SRAM write that the post-reset
    clear overwrites. The peak lane's `odd` loading while `ro_valid` is low,
    when the slice holds `ro_data1` and the lane reads `odd` only with a
    valid pair.
  - slice: `request_clear` (bank 3) without its reset, which adds one clear
    of word 0 at the release that the post-reset clear writes anyway.
  - slice, `--seed 2`: bit 2 of the clear address inverted, which clears
    the 256 words in another order. `hit_valid` without its reset, whose
    stale hit after a reset with the clocks stopped meets the post-reset
    clear, which takes the SRAM access over it. The `capture_reset` run
    makes exactly that case, and the bank's assertion catches it in an RTL
    run, but the mutant flow reads the RTL without its assertions.
- The `config` run rewrites a tap word 12 to 1 cycles ahead of 24 readout
  starts and accepts the old or the new word, whole, in each frame, since
  the pins do not show the core cycle of a write. It catches a tap whose
  byte loads half a cycle early (each tap's gate clock inverted in turn on
  a copy of the RTL, and `g_tap[5]` in the top's `--seed 2` draw) only
  because one write of the sweep lands in the readout-start cycle. Which
  one does depends on the `pclk` phase of each frame, so a change of the
  run's frame timing can move it out of the sweep.
- Every bench run of both sign-offs passes from Verilator random starts 1
  to 8 (`make bench-seeds-check`, 120 runs at `16791fe`). The bench judges
  a port only from the first clock edge with its reset asserted, and
  `apb_prdata` only once an access has ended. The runner builds the benches
  with the project's own clock-gate model and the kit's SRAM models, not
  with sign-off's models, and sign-off's gate-level runs from random starts
  were not repeated on this bench.
- Earlier surviving mutants that no short run reaches: flops listed as never reset
  that are clocked to zero during reset anyway, a readout running past its
  1,024 reads, idle SRAM reads, one divider step inverted, and clock-gate and
  filter timing that the pins do not show.
- The bench checks the `LATE_COUNT` clear only within a range, does not time
  a sticky `STATUS` bit set and cleared in one cycle, never writes
  `CTRL.ONCE` twice before a frame starts or in the cycle a frame starts,
  does not reach the top bits of the `HITS` counters, and does not check
  `scan_out`.
- The forwarding clear at readout start has no effect at the pins that a
  short run can show.
- The bench accepts either outcome for hits in the first 6 cycles after a
  core reset ends.
- The slices are assumed to run in lockstep, and `cfg_taps` reaches them
  without a register in the top.
- A `GUARD` write of 0x40 stores 0.

