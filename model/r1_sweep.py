#!/usr/bin/env python3
# R1 fine-bin sweep

import sys

sys.dont_write_bytecode = True

import hst_model as hm

WINDOW = 64
PHOTONS = 32
ZONE = 0
FIRST_TOF_PS = 2531.25
STEPS = 9


def run_step(engine, tof_ps):
    subframes = []
    coarse = []
    for phase in range(4):
        bins = hm.return_bins(tof_ps, phase, PHOTONS)
        coarse.append(bins[0] if bins else None)
        slots = [(ZONE, c) for c in bins] + [None] * (WINDOW - len(bins))
        subframes.append([hm.pack_pins([slot, None, None, None]) for slot in slots])

    timing = engine.begin_frame()
    engine.acquire(hm.window_pins(timing, subframes))
    words = engine.end_frame()

    result = next(r for r in map(hm.Result.unpack, words) if r.zone == ZONE)
    filled = {f: n for f, n in enumerate(engine.histogram[ZONE]) if n}
    return coarse, filled, result


def sweep(steps=STEPS, first_tof_ps=FIRST_TOF_PS):
    engine = hm.Engine()
    engine.write(hm.ADDR_WINDOW, WINDOW)
    rows = []
    for step in range(steps):
        tof_ps = first_tof_ps + hm.FINE_PS * step
        rows.append((step, tof_ps) + run_step(engine, tof_ps))
    return rows


def contiguous(filled):
    bins = sorted(filled)
    return bool(bins) and bins[-1] - bins[0] + 1 == len(bins)


def main():
    taps = " ".join(str(tap) for tap in hm.reset_taps())
    print(f"R1 sweep: zone {ZONE}, {PHOTONS} photons per sub-frame at one time of flight, "
          f"no ambient, W {WINDOW}, taps {taps}")
    print("step  tof (ps)  coarse by p   fine bins (bin:count)           position  in bins")

    rows = sweep()
    gaps = []
    for step, tof_ps, coarse, filled, result in rows:
        bins = " ".join(f"{f}:{n}" for f, n in sorted(filled.items()))
        phases = " ".join(f"{c:3d}" for c in coarse)
        print(f"{step:4d}  {tof_ps:8.2f}  {phases}  {bins:32s} {result.position:8d}  "
              f"{result.position / 256:7.3f}")
        if not contiguous(filled):
            gaps.append(step)

    # check contiguity and monotonic position
    positions = [row[4].position for row in rows]
    falls = [i for i in range(1, len(positions)) if positions[i] < positions[i - 1]]
    crossed = rows[0][2][0] != rows[-1][2][0]
    print(f"contiguous histograms: {'pass' if not gaps else 'FAIL at steps ' + str(gaps)}")
    print(f"monotonic position: {'pass' if not falls else 'FAIL at steps ' + str(falls)}")
    print(f"coarse-bin boundary crossed: {'pass' if crossed else 'FAIL'}")
    if gaps or falls or not crossed or len(rows) < 8:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
