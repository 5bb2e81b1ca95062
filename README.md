# Seoul-HST histogram engine

The histogram engine of a 16-zone SPAD time-of-flight sensor, in IHP SG13G2 at
137.5 MHz. It takes up to four TDC timestamps a cycle, builds a 512-bin
phase-vernier histogram for each zone in sixteen SRAMs, filters each histogram,
finds and fits its peak, and reports one 48-bit distance result per zone and
frame on a valid/ready stream. An APB4 port on its own clock configures it.
The block is `hst_top`, which holds four hardened copies of `hst_slice` in a
row, each with four 256 x 32 two-port SRAMs.

<img src="runs/hst_top_final.png" alt="Routed top level: four slices in a row, the top's logic in the strips above and below" width="480">

The design is not signed off. Figures below come from the layouts of
`c5ffc19` at both levels, each run named in its row. `main` has moved on
since: the top's new clock structure (`9e37416`) and the global-route
stage's overflow count are merged but not yet built into a layout of
record (`runs/top_clock_trial.rst`).

The slice's `signoff` run of record is `SIGNOFF OPEN`: 28 groups pass,
among them DRC, LVS, routing, antennas, IR drop, mutants, gate-level
simulation, the outline goal and the clocks group, and two small misses are
open: hold at fast on one SRAM address pin (-0.009 ns) and one clock buffer
with a fanout of 11 (limit 8). The top's run of record is `SIGNOFF OPEN`
with 27 groups passing, among them slack in all three modes (setup +0.190
ns, hold +0.029 ns), DRC, LVS, antennas, IR drop, crossings, equivalence,
gate-level simulation, mutants and the outline goal; open are the clocks
group (6 of 3,854 clock pins over 150 ps of slew), the electrical group
(two clock buffers at a fanout of 16) and levels, since the slice is open.
Flat timing over both levels spreads the clock over 0.432 ns at slow (limit
0.6) and meets setup in every mode; its one miss is the slice's own 9 ps of
hold.

## Targets and results

Each row names its run and the commit of the layout it measured. Timing is
at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V,
-40 C) for hold, with 5% OCV and 0.22 ns of setup uncertainty. The top is
timed on the slice's Liberty views, except in flat timing, which reads both
levels' netlists and parasitics.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Slice cells | 18,000 planned, 36,000 limit | 18,015 synthesized (`c5ffc19`) | slice sign-off, size | met |
| Top cells | 11,000 planned, 22,000 limit | 19,374 synthesized (`ee153f0`), broken down by unit in the specification's Sizes section | top synthesis | within limit, 76% over plan |
| Throughput | 1,000 hits per 1,000 cycles on the worst lane | 1,000 with the TDC gate open; 505 over the whole frame period | bench `test=workload`, both sign-off runs | met |
| Frame report time | at most 1,200 cycles | 1,160 | bench `test=workload` | met |
| Bench from random starts | every run passes | 120 of 120 runs, Verilator seeds 1 to 8 (`16791fe`) | `make bench-seeds-check` | met |
| Mutants | 26 of 30 and 14 of 20 | pass at both levels; survivors listed under Known weaknesses | sign-off mutants | met |
| Coverage | 90% of lines and branches | 100% at both levels, one unreachable arm excluded | sign-off coverage | met |
| Slice outline | 1,035,000 to 1,055,000 um2 | 896.16 x 1169.28 um, 1,047,858 um2 (`c5ffc19`) | slice sign-off, goals | met |
| Slice utilization, routed | 48% | 47.6%; bands S 15.9%, C 56.2%, N 36.4% (`c5ffc19`) | floorplan check | met |
| Slice setup | 0 ns | +0.293 ns (`c5ffc19`) | slice sign-off | met |
| Slice hold | 0 ns | -0.009 ns, one SRAM address pin at fast (`c5ffc19`) | slice sign-off | open |
| Slice DRC, LVS, routing, antennas | no violation | pass (`c5ffc19`); the router reports 8 markers at the upper SRAM's pin edge that sign-off's DRC does not find | slice sign-off | met |
| Slice electrical | Liberty and sign-off limits | one clock buffer at a fanout of 11 (limit 8); the 302.6 fF pin of `8ac1cf8` is gone (`c5ffc19`) | slice sign-off | open |
| Slice clock | insertion at most 5.1 ns, sink slew at most 150 ps | clocks group passes; registers and SRAM pins 1.718 to 2.081 ns at slow (0.363 ns), largest clock-pin slew 72 ps (156.9 ps at `8ac1cf8`) (`c5ffc19`) | slice sign-off, finish stage | met |
| Slice clock above the leaf level on Metal4 and Metal5 | at least 95% | 95.6% (`c5ffc19`) | rule check | met |
| Slice padding, reserved tracks | 0, 0 | 0, 0 (9 padding violations at `8ac1cf8`) (`c5ffc19`) | rule check | met |
| Slice IR drop and power | 2.0%; recorded | pass; 19.89 mW (`c5ffc19`) | slice sign-off | met |
| Top outline | at most 5,550,000 um2, about 2.5:1, slices in a row, channels at most 40 um | 3695.52 x 1490.58 um, 5,508,450 um2, 2.48:1, channels 30.24 um (`c5ffc19`) | top floorplan check, sign-off goals | met |
| Top setup and hold | 0 ns in every mode | setup +0.190 ns, hold +0.029 ns; the slack group passes in func, shift and capture (`c5ffc19`) | finish stage, top sign-off | met |
| Top electrical | Liberty and sign-off limits | two clock buffers of a peak lane's gated clock at a fanout of 16 (limit 8) (`c5ffc19`) | top sign-off | open |
| Top clock slew | at most 150 ps at the sinks | 181.1 ps at typical on 6 of 3,854 register clock pins (`c5ffc19`) | top sign-off | open |
| Top clock above the leaf level on Metal4 and Metal5 | at least 95% | 92.2% with about 400 delay stages (`c5ffc19`); a structure with 8 stages is built to the clock tree stage (`48c43ab`) | rule check | open |
| Top padding, reserved tracks | 0, 0 | 0, 0 (1 padding violation at `8ac1cf8`) (`c5ffc19`) | rule check | met |
| Top DRC, LVS, routing, antennas, IR drop | no violation, 1.0% drop | all pass (`c5ffc19`) | top sign-off | met |
| Top power | recorded | 107.04 mW, each slice at the power of its own run (`c5ffc19`) | top sign-off | recorded |
| Flat timing | setup and hold met in every mode, spread at most 0.6 ns, insertion at most 5.1 ns | spread 0.432 ns at slow and 0.276 ns at fast over 9,585 sinks, insertion 2.295 to 2.727 ns; setup met in every mode; hold -0.009 ns at fast, the slice's own SRAM pin in each slice (`c5ffc19`) | flat timing (`scripts/flat_timing.tcl`) | open |
| Slice feeds | within about 50 ps | 48 ps at slow, 37 ps at fast (first register of each slice, flat timing) (`c5ffc19`) | flat timing | met |
| Scan shift on the routed netlists | every chain | 11 of 11 chains at the top, 2 of 2 in the slice, planted faults caught (`c5ffc19`) | `make scan-check NETLIST_STAGE=final` | met |
| Four-state run of the routed netlists | no control output unknown after reset | none at either level; `scan_out[9]` of `8ac1cf8` is known (`c5ffc19`) | `make netlist-x-check NETLIST_STAGE=final` | met |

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
- both levels routed to GDS by `make` on new outlines: the slice at
  1,047,858 um2 and 47.6% utilization, the top at 2.48:1
- the slice's clock: a trunk through the west side channel and a balanced
  tree in each band, so the estimate follows the routes; registers and SRAM
  pins spread 0.363 ns at slow (0.568 ns before) and no clock pin is slower
  than 72 ps (`runs/slice_clock_trunk.rst`)
- the slice's 302.6 fF pin (registers whose output crosses a macro take the
  `_2` drive), its clock-pin slew, its utilization and the padding at both
  levels (diodes legalized with the padding)
- flat timing's clock spread: 0.432 ns at slow over all 9,585 sinks, with
  the four slices' feeds within 48 ps
- the top's global-route fault after a netlist change (GRT-0229, EST-0104)
  and the routed top's unknown `scan_out[9]`
- the rule report on both layouts of `c5ffc19` (`runs/rules_hst_slice.txt`,
  `runs/rules_hst_top.txt`) and the hand-off views with their check
  (`make views`, run on the layouts of `8ac1cf8`, `runs/views_check.rst`)
- `make ci` in 19 min 28 s

Open (each item stands in `signoff/pending` with its figure and cause):
- slice: hold 9 ps short at fast on one SRAM address pin, since the SRAM
  lead was cut to 0.15 ns; one clock buffer at a fanout of 11 from the leaf
  split (`runs/slice_sram_edge.rst`, `runs/slice_clock_trunk.rst`)
- top: two clock buffers at a fanout of 16, six clock pins at up to 181.1 ps
  of slew and 92.2% of the clock on Metal4 and Metal5, all from the top's
  tree as built with about 400 delay stages; the new clock structure
  (`48c43ab`, 8 stages, slice feeds within 4 ps at the clock tree stage) is
  not yet routed
- flat timing's hold, which is the slice's own miss
- the ECO on a saved database, which the router cannot read back
  (`runs/eco_attempts.rst`); the route stage mends its markers in its own
  session instead, and the slice's 8 router markers at the upper SRAM's pin
  edge stay, though sign-off's DRC and LVS pass
- `make signoff` as one command from a clean checkout: its steps were run
  target by target for the runs of record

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
| `make ci` | the test command: model, bench, the bench from random starts 1 to 8, mutants and coverage, slice flow to placement with the floorplan and flow gate checks, and `signoff run --early` on both levels, all side by side (19 min 28 s from a clean clone with an empty HOME on 15 cores shared with other runs at a load average of about 16, at `268ea68`; the mutant groups run on one core each, and the top's, 1,166 s, sets the time) |
| `make slice` | the slice to placement and its views |
| `make top` | the top to placement on the slice's views |
| `make slice-backend` | the slice through clock tree, routing, fill and GDS, and its timing views, one corner a session |
| `make slice-eco`, `make top-eco` | the ECO on a routed level, kept only if clean and no worse; out of the chain (`runs/eco_attempts.rst`) |
| `make top-backend` | the top on the slice's views through the same stages |
| `make signoff` | both levels rebuilt to GDS, then `signoff run --record` on each and every own check (about four hours from a clean checkout; not yet run as one command, its steps were run target by target for the runs of record) |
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

- The routed top balances its tree with about 400 buffer stages
  (`sg13g2_buf_8`), most of them in front of gated branches, which costs
  area and clock power, and their short nets are much of the clock wire
  below Metal4. The clock structure of `48c43ab` replaces them with one
  delay segment per strip; it is built to the clock tree stage only.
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
- The slice's leaf split hangs each new leaf buffer on its parent's net
  without looking at the parent's fanout, which left one buffer at 11.
- The Metal4 and Metal5 keepouts 3 um inside each SRAM's pin edge close
  that band to every signal wire, so no wire crosses an SRAM on Metal4 past
  its pin edge; in the slice of `8ac1cf8` five nets had crossed it before.
- `make ci` runs sign-off's mutant groups on one core, the two levels side
  by side, since one CI run at eight cores stopped when sign-off could not
  start a mutant's bench ("Text file busy"), a race in the tool between
  writing a bench script and starting it. The full sign-off runs still use
  eight cores and can meet the same race.
- `flow/cts_top.tcl` repeats the repair sequence and the view reading of
  `flow/cts.tcl`, and `flow/global_route.tcl` repeats its legalize-and-route
  lines for the final antenna repair; a change to those files reruns their
  stages.
- The router leaves 8 markers at the upper SRAM's north pin edge in the
  slice, Metal4 drops beside `A_DOUT[22]` onto the SRAM's own supply pins,
  which sign-off's DRC and LVS do not find in the GDS
  (`runs/slice_sram_edge.rst`).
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
- The core reset reaches the far flops of the routed top through a chain of
  ten `sg13g2_buf_1` cells (recovery met in every mode at sign-off); the
  clock structure of `48c43ab` builds it as a balanced tree, not yet routed.
- A `GUARD` write of 0x40 stores 0.

