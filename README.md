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

The design is not signed off. Both levels are routed to GDS by `make` with
no router marker and no antenna net (layouts of `8ac1cf8`). The flow's
estimates now price Metal5 and the top metals at their extracted
capacitance, which the kit's figures halved (`runs/rc_calibration.rst`), and
the slice buffers its ports. The slice's `signoff` run is `SIGNOFF OPEN`
with 27 groups passing, setup (+0.309 ns) and hold (+0.048 ns) among them;
one register output at 302.6 fF (limit 300) and one clock pin at 156.9 ps
of slew (limit 150) are open. The top meets every `func` path at every
corner (+0.360 ns setup at slow, +0.044 ns hold at fast on its own
extraction), passes sign-off's electrical and clocks groups, and misses
only in the test modes, on the core reset's path into the APB side, where
two locked limits conflict. Its `signoff` run of record (at `cacef77`) is
`SIGNOFF OPEN` with 28 groups passing, DRC, LVS, antennas, IR drop,
crossings, equivalence, gatesim and mutants among them; open are slack
(the test modes only) and levels (the slice's own run is open). Flat timing
across both levels meets setup and hold in `func` and spreads the clock over
0.756 ns at slow (limit 0.6). The routed top's netlist shows `scan_out[9]`
unknown after reset; the RTL fix for it is known, but the top rebuilt on it
stopped at global route, so it was taken back.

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
- `e30480e`, `rtl/hst_peak_lane.sv`, taken back at `96cfee9`: the pair
  data (`even`, `odd`, `previous_odd`) loading only with valid readout
  data. Reason: on the layout of `8ac1cf8` chain 9 ends on
  `previous_odd[3]`, and the routed top's netlist four-state run showed
  `scan_out[9]` unknown. The top bench and coverage passed on it, but the
  top rebuilt on it stopped at global route (GRT-0229, then EST-0104), so
  the RTL is again that of `21b9ae3` and the miss stays open.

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
| Mutants | 26 of 30 and 14 of 20 | pass at both levels (sign-off runs of this pass); survivors listed below as of `4f74f35` | signoff mutants | met |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels, one unreachable arm excluded | signoff coverage, both sign-off runs | met |
| Constraints (`signoff run --early`) | lock, sdc, constrained, exceptions | pass at both levels on the placed databases | early runs in CI | met |
| Slice routed setup and hold | 0 ns at slow and fast | setup +0.309 ns at slow, hold +0.048 ns at fast (layout of `8ac1cf8`, sign-off at `96cfee9`) | slice sign-off | met |
| Slice DRC, LVS, antennas, routing | no violation | pass; router 0 markers, 0 antenna nets (layout of `8ac1cf8`, sign-off at `96cfee9`) | slice sign-off | met |
| Slice electrical | Liberty limits, a buffer at each port | every port buffered; one capacitance pin over at slow, `hit_address[0]` at 302.6 fF against 300 (layout of `8ac1cf8`, sign-off at `96cfee9`) | slice sign-off | open |
| Slice clock | insertion at most 5.1 ns, spread at most 0.6 ns, sink slew at most 150 ps | 156.9 ps slew at one of 1,448 register clock pins at typical, 407 ps before; insertion 1.553 to 2.121 ns at slow over registers and SRAM pins (layout of `8ac1cf8`, sign-off at `96cfee9`) | slice sign-off, finish stage | open |
| Slice clock above the leaf level on Metal4 and Metal5 | at least 95% | 96.3% (layout of `8ac1cf8`) | rule check | met |
| Slice utilization, routed | 48% | 49.0%; bands S 17.5%, C 58.0%, N 30.0% (layout of `8ac1cf8`) | floorplan check | open |
| Slice IR drop and power | 2.0%; recorded | pass; 18.97 mW from the workload run's activity (layout of `8ac1cf8`) | slice sign-off | met |
| Top outline | about 2.5:1, channels at most 40 um | 3,563.04 x 1,513.26 um, 2.35:1, channels 30.24 um (at `4f89dda`) | top floorplan | met |
| Top setup at placement | WNS no worse than -0.36 ns | +0.027 ns with ideal clocks (trial top at `7084f48`, on slice views without port buffers) | top placement | met |
| Top global route | no overflow | 0; setup -0.260 ns at slow and hold +0.100 ns at fast on the global routes after repair (-0.933 ns before); 0 antenna nets (layout of `8ac1cf8`) | top global route stage | met |
| Top detailed route | no marker | 0 markers and 0 antenna nets after one antenna round (layout of `8ac1cf8`) | top route stage | met |
| Top routed setup and hold | 0 ns at slow and fast, on the slice's views | `func` met at every corner: setup +0.360 ns at slow, hold +0.044 ns at fast on the flow's extraction; in `shift` and `capture` -6.624 ns of recovery at slow on the core reset into the APB side, where two locked limits conflict (layout of `8ac1cf8`, sign-off at `cacef77`) | finish stage, top sign-off | open |
| Top clock, own registers | sign-off clocks group | pass (layout of `8ac1cf8`, sign-off at `cacef77`) | top sign-off | met |
| Top clock above the leaf level on Metal4 and Metal5 | at least 95% | 91.6%; 2,153 um on Metal2 and 5,232 um on Metal3, about 1,900 um of it on the short nets between delay stages (layout of `8ac1cf8`) | rule check | open |
| Flat timing and spread | setup and hold met, spread at most 0.6 ns over all sinks | `func` setup +0.309 ns at slow, hold +0.044 ns at fast; spread 0.756 ns at slow and 0.435 ns at fast over 9,585 register and SRAM clock pins; one slice alone spans 0.597 ns at slow (layout of `8ac1cf8`) | flat timing (`scripts/flat_timing.tcl`) | open |
| Top DRC, LVS, routing, antennas, IR drop | no violation, 1.0% drop | all pass (layout of `8ac1cf8`, sign-off at `cacef77`) | top sign-off | met |
| Top electrical | Liberty and sign-off limits | pass (layout of `8ac1cf8`, sign-off at `cacef77`); the 309 fF pin and the 2.513 ns slew of a trial top are gone | top sign-off | met |
| Top power | recorded | 103.18 mW, each slice at the power of its own run (layout of `8ac1cf8`, sign-off at `cacef77`) | top sign-off | recorded |
| Scan shift on the routed netlists | every chain | 11 of 11 chains at the top, 2 of 2 in the slice (layouts of `8ac1cf8`) | `make scan-check NETLIST_STAGE=final` | met |
| Four-state run of the routed netlists | no control output unknown after reset | the slice passes; the top shows `scan_out[9]` unknown in 1,515 samples, chain 9 ending on a peak lane register that loads unknown readout data (layouts of `8ac1cf8`) | `make netlist-x-check NETLIST_STAGE=final` | open |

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
- both levels routed to GDS by `make` (layouts of `8ac1cf8`), the slice's
  timing views written one corner a session; the flow's estimates take the
  measured Metal5 and top-metal capacitance and sign-off's corner scale at
  both levels, and read the sign-off's slack within 1 ps at the slice
- the slice's setup, hold, port buffers, slews at the SRAM pins and DRC:
  `signoff` run of record at `96cfee9` `SIGNOFF OPEN` (27 groups pass);
  the top's at `cacef77` `SIGNOFF OPEN` (28 groups pass)
- the top's setup at the result buffer's clock-gate enables (-0.422 ns in
  the layout of `714dfd1`) and its capacitance pin (309 fF): both gone once
  the estimates priced Metal5 right (`runs/rc_calibration.rst`)
- the top's floorplan, clock tree and routing (`runs/top_route.rst`,
  `runs/top_rebuild.rst`, `runs/rc_calibration.rst`)
- the scan shift, four-state, rule, floorplan and flat timing checks, run
  on both routed levels and each seen to fail on a planted fault (what they
  find on the design is listed under Open)

Open (each item stands in `signoff/pending` with its figure and cause):
- slice: one register output at 302.6 fF (limit 300) and one clock pin at
  156.9 ps of slew (limit 150); a 20% repair margin with split clock leaves
  left 15 router markers and was taken back
- top: the test-mode reset path, where two locked limits conflict
- the routed top's netlist shows `scan_out[9]` unknown after reset; the RTL
  fix (the peak lane's pair data loading only with valid data) passes the
  bench and coverage, but the top rebuilt on it stopped at global route
  (GRT-0229, then EST-0104), so it was taken back
- flat timing: a clock spread of 0.756 ns at slow (limit 0.6), of which one
  slice's own arrivals span 0.597 ns
- the top's clock share on Metal4 and Metal5 (91.6%), slice utilization of
  49.0% against 48%, and padding violations at both levels
- the ECO stage, which repairs on the extracted routes and routes the level
  again, but left markers and worse setup at both levels, and stays out of
  the chain
- `make signoff` as one command: its steps were run one by one for the runs
  of record, not as the one command

## Known weaknesses

- The top balances its tree with about 390 buffer stages (`sg13g2_buf_8`), most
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
- The top's global-route stage now repairs outside the router's incremental
  route and legalizes inside it, since inside it a buffer removal taken back
  left an edge's usage at -1 (GRT-0229), and a legalization outside it made
  the next repair stop on EST-0104 (`runs/top_global_route_fault.rst`). The
  slice still repairs inside it and can meet GRT-0229 at its next rebuild.
- On the RTL of `ee153f0` the top's global-route stage stops on 66 congested
  gcells, west of the south pin group and in the north strip, which neither
  a full reroute nor the router's incremental congestion rounds clear; the
  room has to come from placement or the pins.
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
| `make ci` | the test command: model, bench, mutants and coverage, slice flow to placement with the floorplan and flow gate checks, and `signoff run --early` on both levels (24 min 31 s from a clean checkout with an empty HOME on 15 cores, at `0c6b23c`; the mutant groups run on one core each) |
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
