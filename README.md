# Seoul-HST histogram engine

The histogram engine of a 16-zone SPAD time-of-flight sensor, in IHP SG13G2 at
137.5 MHz. It takes up to four TDC timestamps a cycle, builds a 512-bin
phase-vernier histogram for each zone in sixteen SRAMs, filters each histogram,
finds and fits its peak, and reports one 48-bit distance result per zone and
frame on a valid/ready stream. An APB4 port on its own clock configures it.
The block is `hst_top`, which holds four hardened copies of `hst_slice` in a
row, each with four 256 x 32 two-port SRAMs.

![Placed top level: four slices in a row, the top's logic in the strips above and below](runs/hst_top_place.png)

The design is not signed off. It is placed at both levels, and clock tree,
routing and the full `signoff` run are the next work.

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
| Top setup at placement | WNS no worse than -0.36 ns | -0.013 ns, TNS -0.085 ns | top placement | met |
| Slice static IR drop | 2.0% | 0.84% (placed estimate, typical corner) | slice placement | estimate |
| Top static IR drop | 1.0% | 0.66% (placed estimate, typical corner) | top placement | estimate |
| Slice utilization | 48% routed, band C at most about 60% | 44.8% placed; band C 57.3% (floorplan estimate) | slice floorplan and placement | met so far |
| Top outline | about 2.5:1, channels at most 40 um | 3,563.04 x 1,441.44 um, 2.47:1, channels 30.24 um | top floorplan | met |
| Constraints (`signoff run --early`) | lock, sdc, constrained, exceptions | pass at both levels on the placed databases | early runs | met |
| Throughput | 1,000 hits per 1,000 cycles on the worst lane | not measured yet | bench `test=workload` | open |
| Frame report time | at most 1,200 cycles | not measured yet | bench `test=workload` | open |
| Timing after routing, DRC, LVS, antennas | `signoff` limits | not run | | open |

## Status

Closed:
- specification, interface and review table
- reference model, with the R1 sweep (`make model-check`)
- RTL of both levels at full size, `TAPS` set from trial synthesis
- constraints for the `func`, `shift` and `capture` modes at both levels
- flow to placement at both levels, with the floorplan, scan, constraint,
  supply and macro checks

Open:
- the testbench does not pass yet, so the review rows, mutants and the
  throughput and report-time figures are open
- clock trees, routing, GDS and the full `signoff` run of both levels
- the project's own flat timing, rule, scan shift and four-state checks
- coverage and RTL freeze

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
| `make ci` | the test command: model, bench and mutants, slice flow to placement with the floorplan and flow gate checks, and `signoff run --early` on both levels |
| `make slice` | the slice to placement and its views |
| `make top` | the top to placement on the slice's views |
| `make vectors` | regenerates the vector cases in `tests/cases/` from the reference model |

A stage reruns when the content of its inputs changes, and each stage leaves
its database in `build/<level>/`.
