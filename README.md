# Seoul-HST histogram engine

The histogram engine of a 16-zone SPAD time-of-flight sensor, in IHP SG13G2 at
137.5 MHz. It takes up to four TDC timestamps a cycle, builds a 512-bin
phase-vernier histogram for each zone in sixteen SRAMs, filters each histogram,
finds and fits its peak, and reports one 48-bit distance result per zone and
frame on a valid/ready stream. An APB4 port on its own clock configures it.
The block is `hst_top`, which holds four hardened copies of `hst_slice` in a
row, each with four 256 x 32 two-port SRAMs.

![Routed top level: four slices in a row, the top's logic in the strips above and below](runs/hst_top_final.png)

The routed slice, with the filler cells left out of the picture, is in
`runs/hst_slice_final.png`.

The design is not signed off. Both levels are routed to GDS with no router
marker and no antenna net, and each has a full `signoff` run on record, the
slice's at `95055e9` and the top's at `5cda27d` (figures in
`runs/signoff.csv`). The slice's run is `SIGNOFF OPEN`: setup and hold miss
by 28 and 17 ps, and slews and capacitance at the SRAM data pins,
unbuffered ports and clock slews at the filter's output registers are open.
The top's run is `SIGNOFF FAIL` with 27 groups passing, DRC, LVS, antennas,
IR drop, crossings, clocks, gatesim and equivalence among them. It misses
setup by 0.422 ns at the result buffer's clock-gate enables, one pin's
capacitance by 9 fF (a failure only because its pending row was written
while the run was going), and, in the test modes, recovery on the core
reset's path into the APB side, where two locked limits conflict. Flat
timing across both levels misses hold only by the slice's own 17 ps at fast
and spreads the clock over 0.764 ns at slow, of which the slice's own
arrivals span 0.654 ns.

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
- `e30480e`, `rtl/hst_peak_lane.sv`: the pair data (`even`, `odd`,
  `previous_odd`) load only with valid readout data too. Reason: on the
  layout of `8ac1cf8` chain 9 ends on `previous_odd[3]`, and the routed
  top's netlist four-state run showed `scan_out[9]` unknown in 1,515
  samples. With readout pairs back to back, as the slice sends them, every
  value that the lane uses is unchanged; the top bench and coverage pass on
  the changed RTL.

## Targets and results

Each row names its run and commit. Placement timing is at the slow corner
(1.08 V, 125 C) with ideal clocks, scan flops, clock gates, 5% OCV and
0.22 ns uncertainty. The top is timed on the slice's Liberty views, except
in flat timing, which reads both levels' netlists and parasitics.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Slice cells | 18,000 planned, 36,000 limit | 18,019 (17,381 without buffers), `TAPS` = 7 (at `bf6776c`) | slice synthesis | met |
| Top cells | 11,000 planned, 22,000 limit | 18,417 (17,495 without buffers) (at `21b9ae3`) | top synthesis | within limit, 67% over plan |
| Throughput | 1,000 hits per 1,000 cycles on the worst lane | 1,000 with the TDC gate open; 505 over the whole frame period, readout included (at `7d100e9`) | bench `test=workload` | met |
| Frame report time | at most 1,200 cycles | 1,160 (at `7d100e9`) | bench `test=workload` | met |
| Mutants | 26 of 30 and 14 of 20 | pass at both levels (sign-off runs at `95055e9` and `5cda27d`); survivors listed below as of `4f74f35` | signoff mutants | met |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels, one unreachable arm excluded | signoff coverage, both sign-off runs | met |
| Constraints (`signoff run --early`) | lock, sdc, constrained, exceptions | pass at both levels on the placed databases | early runs in CI | met |
| Slice routed setup and hold | 0 ns at slow and fast | setup +0.309 ns at slow, hold +0.048 ns at fast (layout of `8ac1cf8`, sign-off at `ddce787`) | slice sign-off | met |
| Slice DRC, LVS, antennas, routing | no violation | pass; router 0 markers, 0 antenna nets (layout of `8ac1cf8`, sign-off at `ddce787`) | slice sign-off | met |
| Slice electrical | Liberty limits, a buffer at each port | every port buffered; one capacitance pin over at slow, `hit_address[0]` at 302.6 fF against 300 (layout of `8ac1cf8`, sign-off at `ddce787`) | slice sign-off | open |
| Slice clock | insertion at most 5.1 ns, spread at most 0.6 ns, sink slew at most 150 ps | 156.9 ps slew at one of 1,448 register clock pins at typical, 407 ps before; insertion 1.553 to 2.121 ns at slow over registers and SRAM pins (layout of `8ac1cf8`, sign-off at `ddce787`) | slice sign-off, finish stage | open |
| Slice clock above the leaf level on Metal4 and Metal5 | at least 95% | 96.3% (rule check run again at `5cda27d` on the same layout) | rule check | met |
| Slice utilization, routed | 48% | 48.3%; bands S 38.9%, C 55.6%, N 44.4% (at `4f89dda`) | floorplan check | open |
| Slice IR drop and power | 2.0%; recorded | pass; 18.98 mW from the workload run's activity (at `b99ced2`) | slice sign-off | met |
| Top outline | about 2.5:1, channels at most 40 um | 3,563.04 x 1,513.26 um, 2.35:1, channels 30.24 um (at `4f89dda`) | top floorplan | met |
| Top setup at placement | WNS no worse than -0.36 ns | -0.043 ns, TNS -0.072 ns, estimates at each corner's capacitance scale (at `21b9ae3`) | top placement | met |
| Top global route | no overflow | 0; setup -0.091 ns, hold +0.084 ns at fast after repair; 0 antenna nets (at `714dfd1`) | top global route stage | met |
| Top detailed route | no marker | 0 markers and 0 antenna nets after one antenna round (at `714dfd1`) | top route stage | met |
| Top routed setup and hold | 0 ns at slow and fast, on the slice's views | setup -0.422 ns at slow at the result buffer's clock-gate enables, 14 endpoints, TNS -1.777 ns; hold +0.047 ns at fast; in `shift` and `capture` -6.671 ns of recovery at slow on the core reset into the APB side, where two locked limits conflict (layout of `714dfd1`, sign-off at `5cda27d`) | top sign-off | open |
| Top clock, own registers | sign-off clocks group | pass (sign-off at `5cda27d`); the slices' pins 1.392 to 1.473 ns ahead of the registers against 1.40 after the tree (at `21b9ae3`) | top sign-off and tree stage | met |
| Top clock above the leaf level on Metal4 and Metal5 | at least 95% | 91.0%; 2,491 um on Metal2 and 5,131 um on Metal3, 1,909 um of it on 403 delay-stage nets in the earlier layout (at `714dfd1`) | rule check | open |
| Flat timing and spread | setup and hold met, spread at most 0.6 ns over all sinks | setup -0.422 ns; hold +0.097 ns at slow and -0.017 ns at fast (the slice's own SRAM address pin, in each slice); spread 0.764 ns at slow and 0.410 ns at fast over 9,585 register and SRAM clock pins (layout of `714dfd1`, check at this commit) | flat timing (`make flat-timing`) | open |
| Top DRC, LVS, routing, antennas, IR drop | no violation, 1.0% drop | all pass (layout of `714dfd1`, sign-off at `5cda27d`) | top sign-off | met |
| Top electrical | Liberty and sign-off limits | one capacitance pin over: `g_lane[3].u_lane.ts_valid` at 309 fF against 300 (layout of `714dfd1`) | top sign-off | open |
| Top power | recorded | 103.36 mW, each slice at the power of its own run (layout of `714dfd1`) | top sign-off | recorded |
| Scan shift on the routed netlists | every chain | 11 of 11 chains at the top, 2 of 2 in the slice (top at `714dfd1`) | `make scan-check NETLIST_STAGE=final` | met |
| Four-state run of the routed netlists | no control output unknown after reset | none unknown at either level, `scan_out[8]` included (top at `714dfd1`) | `make netlist-x-check NETLIST_STAGE=final` | met |

## Status

Closed:
- specification, interface and review table, with every review row that a
  bench run or a routed level covers closed by a passing run
- reference model, with the R1 sweep (`make model-check`)
- RTL of both levels at full size, frozen at `7ad9a86`, with one change
  since, listed above
- the top-level testbench (eleven runs) and a slice-level bench, all passing,
  with both figures printed; mutants and coverage at both levels in CI
- constraints for the `func`, `shift` and `capture` modes at both levels,
  passing `signoff run --early`, and the top's crossings listed
- flow to placement at both levels, with the floorplan, scan, constraint,
  supply and macro checks, in CI
- both levels routed to GDS by `make`, the slice's timing views written one
  corner a session, and a full `signoff` run of each level on record (the
  slice at `95055e9`, the top at `5cda27d`); the flow and sign-off now take
  the same capacitance at each corner and read the same slack
- the top's floorplan, clock tree and routing (`runs/top_route.rst`,
  `runs/top_rebuild.rst`)
- the scan shift, four-state, rule, floorplan and flat timing checks, run
  on both routed levels and each seen to fail on a planted fault (what they
  find on the design is listed under Open)

Open (each item stands in `signoff/pending` with its figure and cause):
- the slice's setup and hold misses of 28 and 17 ps, its slews and
  capacitance at the SRAM data pins, its unbuffered ports and its clock
  slews in band N, each missed by four attempts (`runs/slice_signoff.rst`)
- the top's setup at the result buffer's clock-gate enables (-0.422 ns),
  missed by three attempts (`runs/top_rebuild.rst`), one capacitance pin
  at 309 fF, and the test-mode reset path, where two locked limits conflict
- flat timing across the hierarchy: the slice's own hold miss, and a
  spread that the slice's own tree already exceeds at slow
- the top's clock share on Metal4 and Metal5 (91.0%), slice utilization of
  48.3% against 48%, and padding violations at both levels
- the ECO stage, which repairs on the extracted routes and routes the level
  again, but left markers and worse setup at both levels, and stays out of
  the chain
- `make signoff` as one command: its steps were run one by one at this
  commit's predecessors, not as the one command

## Known weaknesses

- The top balances its tree with 388 buffer stages (`sg13g2_buf_8`), most
  of them in front of gated branches, which costs area and clock power, and
  their short nets are much of the clock wire below Metal4.
- Flat timing reads each level's SPEF into its instance. A net that joins
  two of a slice's ports (a bit the slice sends twice) is one flat net that
  neither SPEF annotates, so `scripts/merge_port_nets.py` joins the two
  levels' networks for those 12 nets, coupling capacitance taken to ground,
  and the check fails on any loaded net still without parasitics.
- The flow's estimates price Metal5, TopMetal1 and TopMetal2 at figures
  measured on the routed layouts of `714dfd1` (`scripts/rc_correlation.py`,
  `runs/rc_calibration.rst`); the kit's Metal2 to Metal4 figures stay. A
  layout that routes much differently should be measured again.
- The Metal4 and Metal5 keepouts 3 um inside each SRAM's pin edge close
  that band to every signal wire, so no wire crosses an SRAM on Metal4 past
  its pin edge; in the slice of `8ac1cf8` five nets had crossed it before.
- `make ci` runs sign-off's mutant groups on one core, the two levels side
  by side, since one CI run at eight cores stopped when sign-off could not
  start a mutant's bench ("Text file busy"), a race in the tool between
  writing a bench script and starting it. The full sign-off runs still use
  eight cores and can meet the same race.
- `flow/cts_top.tcl` repeats the repair sequence and the view reading of
  `flow/cts.tcl`, `flow/eco.tcl` repeats the route-and-antenna loop of
  `flow/route.tcl`, and `flow/global_route.tcl` repeats its legalize-and-route
  lines for the final antenna repair; each is to share one piece of code when
  the levels are next rebuilt, since a change to those files reruns their
  stages.
- Detailed routing at the top spent 10 to over 40 minutes on one tile in the
  third iteration of an antenna round, on a single thread; the global-route
  stage now repairs antennas on its final routes, and the round of record
  took 6 minutes.

- Surviving mutants at `4f74f35`: at the top, a slice readout that keeps
  reading past 1,024 words, which the top's sequencer never follows closely
  enough with a hit to show; in the slice, `request_clear` without its reset,
  whose one extra write at power-up the post-reset clear overwrites. With
  `--seed 2`, six more survivors of the same kinds (flops without their reset
  whose first values the post-reset clear or the frame copy overwrite, and
  one tap's clock gate inverted, which only shows if a `TAPS1` write lands in
  the core cycle of a readout start).
- The top bench fails the `guard` run from one random start (Verilator seed
  7) on an `apb_prdata` change in cycle 2, before reset has acted. Gate-level
  runs from random starts may show it.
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
- The core reset reaches the far flops of the top through a chain of ten
  `sg13g2_buf_1` cells (recovery met with 1.01 ns to spare at placement).
- A `GUARD` write of 0x40 stores 0.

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
| `make ci` | the test command: model, bench, mutants and coverage, slice flow to placement with the floorplan and flow gate checks, and `signoff run --early` on both levels (10 min 56 s from a clean checkout with an empty HOME on 15 cores, at `4201849`) |
| `make slice` | the slice to placement and its views |
| `make top` | the top to placement on the slice's views |
| `make slice-backend` | the slice through clock tree, routing, fill and GDS, and its timing views, one corner a session |
| `make top-backend` | the top on the slice's views through the same stages |
| `make signoff` | both levels rebuilt to GDS, then `signoff run --record` on each and every own check (about two hours with the levels built; its steps were run one by one for the runs of record, not yet as this one command) |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty for each corner (one corner a session), netlist and SPEF; the SDC is in `constraints/` |
| `make scan-check x-check netlist-x-check rules-check flat-timing final-floorplan-check` | the project's own checks, each seen to fail on a planted fault; give `NETLIST_STAGE=final` for the routed netlists |
| `make vectors` | regenerates the vector cases in `tests/cases/` from the reference model |

A stage reruns when the content of its inputs changes, and each stage leaves
its database in `build/<level>/`.
