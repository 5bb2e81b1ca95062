# Seoul-HST histogram engine

The histogram engine of a 16-zone SPAD time-of-flight sensor, in IHP SG13G2 at
137.5 MHz. It takes up to four TDC timestamps a cycle, builds a 512-bin
phase-vernier histogram for each zone in sixteen SRAMs, filters each histogram,
finds and fits its peak, and reports one 48-bit distance result per zone and
frame on a valid/ready stream. An APB4 port on its own clock configures it.
The block is `hst_top`, which holds four hardened copies of `hst_slice` in a
row, each with four 256 x 32 two-port SRAMs.

![Placed top level: four slices in a row, the top's logic in the strips above and below](runs/hst_top_place.png)

The routed slice, with the filler cells left out of the picture, is in
`runs/hst_slice_final.png`.

The design is not signed off. The slice is routed to GDS and has a full
`signoff` run on record, which fails on setup and hold by 28 and 17 ps, on
slews and capacitance at the SRAM data pins, and on clock slews at the
filter's output registers. The top is placed and its clock tree built on
the routed slice's views, with a clock spread of 3.1 ns. Its first global
route ended with overflow, so it is not routed.

## Documents

- *Seoul-HST histogram engine: specification* (`doc/plan.rst`): function,
  pipeline, floorplan, clocks, power, budgets and sizes
- *Seoul-HST histogram engine: interface* (`doc/interface.rst`): ports,
  registers, result word, colliding requests and resets
- *Seoul-HST histogram engine: design review* (`doc/design_review.rst`):
  the review findings, their fixes and the tests that cover them
- *Seoul-HST histogram engine: integration notes* (`doc/integration.rst`)
- `runs/`: the table of runs and a record of each run that decided something

## Targets and results

Figures come from the runs named, on commit `bf6776c` unless the row says
otherwise. Placement timing is at the slow corner (1.08 V, 125 C) with ideal
clocks, scan flops, clock gates, 5% OCV and 0.22 ns uncertainty.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Slice cells | 18,000 planned, 36,000 limit | 18,019 (17,381 without buffers), `TAPS` = 7 | slice synthesis | met |
| Top cells | 11,000 planned, 22,000 limit | 18,284 (17,363 without buffers) | top synthesis | within limit, 66% over plan |
| Slice setup at placement | WNS no worse than -0.36 ns | +0.417 ns slack | slice placement | met |
| Top setup at placement | WNS no worse than -0.36 ns | -0.050 ns, TNS -0.148 ns (at `7ad9a86`) | top placement | met |
| Slice static IR drop | 2.0% | 0.84% (placed estimate, typical corner) | slice placement | estimate |
| Top static IR drop | 1.0% | 0.56% (placed estimate, typical corner, at `7ad9a86`) | top placement | estimate |
| Slice utilization | 48% routed, band C at most about 60% | 44.8% placed; band C 57.3% (floorplan estimate) | slice floorplan and placement | met so far |
| Top outline | about 2.5:1, channels at most 40 um | 3,563.04 x 1,441.44 um, 2.47:1, channels 30.24 um | top floorplan | met |
| Constraints (`signoff run --early`) | lock, sdc, constrained, exceptions | pass at both levels on the placed databases | early runs | met |
| Throughput | 1,000 hits per 1,000 cycles on the worst lane | 1,000 with the TDC gate open; 505 over the whole frame period, readout included (at `7d100e9`) | bench `test=workload` | met |
| Frame report time | at most 1,200 cycles | 1,160 (at `7d100e9`) | bench `test=workload` | met |
| Mutants | 26 of 30 and 14 of 20 | pass at both levels, one survivor at each, listed below (at `4f74f35`) | signoff mutants | met |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels, one unreachable arm excluded (at `4f74f35`, not yet in CI) | signoff coverage | met |
| Slice routed setup and hold | 0 ns at slow and fast | setup -0.028 ns at slow, hold -0.017 ns at fast, one endpoint each (at `3cad570`) | slice sign-off | open |
| Slice DRC, LVS, antennas, routing | no violation | pass; router 0 markers, 0 antenna nets (at `3cad570`) | slice sign-off | met |
| Slice electrical | Liberty slew and capacitance limits | 32 slew and 9 capacitance pins over at slow; worst 1.097 ns at an SRAM data pin (at `3cad570`) | slice sign-off | open |
| Slice clock | insertion at most 5.1 ns, spread at most 0.6 ns, sink slew at most 150 ps | 1.44 to 2.03 ns, spread 0.595 ns over registers and SRAM pins, 1.319 ns with the clock gates; 407 ps slew at 23 sinks (at `3cad570`) | slice finish report and sign-off | open |
| Slice clock above the leaf level on Metal4 and Metal5 | at least 95% | 96.2% (at `3cad570`) | rule check | met |
| Slice utilization, routed | 48% | 48.3%; bands S 38.9%, C 55.6%, N 44.4% (at `3cad570`) | floorplan check | open |
| Slice IR drop, routed | 2.0% | pass (at `3cad570`) | slice sign-off | met |
| Slice power | recorded | 18.98 mW from the workload run's activity (at `3cad570`) | slice sign-off | recorded |
| Top clock | spread at most 0.6 ns | 3.126 ns at slow after the tree (at `3cad570`) | top clock tree stage | open |
| Top global route | no overflow | a total overflow of 21,347 (at `3cad570`) | top global route stage | open |

## Status

Closed:
- specification, interface and review table, with every review row that a
  bench run or the routed slice covers closed by a passing run
- reference model, with the R1 sweep (`make model-check`)
- RTL of both levels at full size, `TAPS` set from trial synthesis
- the top-level testbench (eleven runs) and a slice-level bench, all passing,
  with both figures printed; mutants at both levels in CI; coverage measured
- constraints for the `func`, `shift` and `capture` modes at both levels,
  passing `signoff run --early`, and the top's crossings listed
- flow to placement at both levels, with the floorplan, scan, constraint,
  supply and macro checks, in CI
- the slice routed to GDS with its timing views, and its first full
  `signoff` run on record (26 groups pass, DRC and LVS among them; the
  `--record` run failed only on the pending row for its own record, since
  removed, and left slack, clocks and electrical open; figures in
  `runs/signoff.csv`)
- the scan shift, four-state, rule and floorplan checks, run on the routed
  slice

Open (each item stands in `signoff/pending` with its figure):
- the slice's setup and hold misses of 28 and 17 ps, its slews and
  capacitance at the SRAM data pins, and its clock slews in band N
- the top's clock tree (3.1 ns spread), its routing, GDS and sign-off
- the ECO stage, whose detailed route stops on DRT-1010
- flat timing across the hierarchy, which needs the routed top
- slice utilization of 48.3% against 48%, and 10 padding violations
- RTL freeze, and coverage in CI after it; `make signoff` and `make views`
  exist but have not run end to end

## Known weaknesses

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
| `make ci` | the test command: model, bench and mutants, slice flow to placement with the floorplan and flow gate checks, and `signoff run --early` on both levels (about 12 minutes from a clean checkout on 15 cores, at `22ad5b2`) |
| `make slice` | the slice to placement and its views |
| `make top` | the top to placement on the slice's views |
| `make slice-backend` | the slice through clock tree, routing, fill and GDS, and its timing views, one corner a session |
| `make top-backend` | the top on the slice's views through the same stages |
| `make signoff` | both levels rebuilt to GDS, then `signoff` and every own check (hours; not yet run end to end) |
| `make views` | the hand-off views of both levels (not yet run end to end) |
| `make scan-check x-check rules-check flat-timing final-floorplan-check` | the project's own checks, each seen to fail on a planted fault |
| `make vectors` | regenerates the vector cases in `tests/cases/` from the reference model |

A stage reruns when the content of its inputs changes, and each stage leaves
its database in `build/<level>/`.
