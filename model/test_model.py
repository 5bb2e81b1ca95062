#!/usr/bin/env python3
# Reference model self-checks

import random
import sys
import traceback
from pathlib import Path

sys.dont_write_bytecode = True

import numpy as np

import hst_model as hm
import r1_sweep

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("vec_targets", "vec_calibrated")


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def summary(total=0, peak=0, peak_bin=10, below=0, above=0):
    return hm.PeakSummary(total, peak, peak_bin, below, above, False)


def test_pins():
    word = hm.pack_pins([(3, 127), None, (0, 5), (2, 64)])
    check(word == 0b1101 << 36 | (2 << 6 | 0 << 4 | 3) << 28 | 64 << 21 | 5 << 14 | 127,
          f"packed word {word:#x}")
    check(hm.unpack_pins(word) == [(3, 127), None, (0, 5), (2, 64)], "unpack round trip")

    # ignore zone and bin of an idle lane
    check(hm.unpack_pins((1 << 36) - 1) == [None] * 4, "idle lanes must carry nothing")


def test_stream_order():
    check(hm.STREAM_ORDER == [0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15],
          f"order {hm.STREAM_ORDER}")


def test_bank_map():
    seen = set()
    for zone in range(4):
        for coarse in range(hm.COARSE_BINS):
            for q in range(4):
                place = hm.bank_map(zone, coarse, q)
                check(place not in seen, f"bank map collision at {zone} {coarse} {q}")
                seen.add(place)
    check(len(seen) == 4 * 256 * 2, "bank map must fill every half word")

    # match readout words to fine-bin pairs
    for zone in range(4):
        for index in range(hm.PAIRS):
            for half in range(2):
                fine = 2 * index + half
                coarse, q = fine >> 2, fine & 3
                bank, address, got_half = hm.bank_map(zone, coarse, q)
                check((bank, address) == hm.readout_word(zone, index) and got_half == half,
                      f"word {index} of zone {zone} misses fine bin {fine}")

    # spread a coarse sweep over all banks
    for q in range(4):
        banks = [hm.bank_map(0, c, q)[0] for c in range(8)]
        check(all(banks[i + 1] == (banks[i] + 1) % 4 for i in range(7)),
              f"banks {banks} for q {q}")

    # touch each bank at most every other readout cycle
    banks = [hm.readout_word(0, j)[0] for j in range(hm.PAIRS)]
    check(all(banks[j] != banks[j + 1] for j in range(len(banks) - 1)),
          "readout reads one bank twice in a row")


def test_fine_bins_interleave():
    for step in range(0, 31000 * 8, 37):
        tof = step / 8
        fines = sorted(hm.fine_bin(hm.coarse_bin(tof, p), p) for p in range(4))
        first = int(tof // hm.FINE_PS)
        check(fines == list(range(first, first + 4)), f"T {tof} gives fine bins {fines}")
    check(hm.coarse_bin(31999.0, 0) == 127 and hm.coarse_bin(31999.0, 1) is None,
          "range end")
    check(hm.coarse_bin(-1.0, 3) == 0 and hm.coarse_bin(-1.0, 0) is None, "range start")


def test_acceptance():
    timing = hm.frame_timing(10, 4, 6)
    check([timing.start(p) for p in range(4)] == [0, 16, 32, 48], "starts with L above G")
    check(timing.readout_start == 48 + 10 + 4 + 10, f"readout start {timing.readout_start}")
    check([hm.frame_timing(10, 8, 3).start(p) for p in range(4)] == [0, 18, 36, 54],
          "starts with G above L")

    # clamp the guard, widen a zero window
    odd = hm.frame_timing(0, 63, 2)
    check((odd.window, odd.guard) == (1, 32), f"timing {odd}")

    hit = hm.pack_pins([None, (2, 9), None, None])
    cycles = [-1, 0, 13, 14, 15, 16, 61, 62, 63, 64, 71, 72]
    outcome = hm.accept([(t, hit) for t in cycles], timing)
    check([p for _, _, _, p in outcome.taken] == [0, 0, 1, 3], f"taken {outcome.taken}")
    check(outcome.dropped == 8 and outcome.lane_hits == [0, 4, 0, 0],
          f"dropped {outcome.dropped}, lane hits {outcome.lane_hits}")
    check(outcome.dropped_zones == [z == 6 for z in range(16)], "zone 6 dropped flag")

    # keep the flag window to the frame
    outside = hm.accept([(-1, hit), (72, hit)], timing)
    check(outside.dropped == 2 and not any(outside.dropped_zones), "flags outside the frame")
    late = hm.accept([(80, hit)], timing, readout_start=90)
    check(late.dropped == 1 and not late.dropped_zones[6], "no flag while readout waits for the buffer")

    try:
        hm.accept([(3, hit), (3, hit)], timing)
    except ValueError:
        pass
    else:
        raise AssertionError("two words for one cycle must be refused")


def test_saturation():
    histogram = hm.empty_histogram()
    hm.add_hits(histogram, [(1, 2, 25, 1)] * 65540)
    row = histogram[6]
    check(row[102] == hm.COUNT_MAX and sum(row) == hm.COUNT_MAX, "count saturates at 65535")

    pairs = hm.slice_readout(histogram[4:8], hm.reset_taps())
    flagged = [(pair.zone, pair.index) for pair in pairs if pair.sat]
    check(flagged == [(2, 51)], f"sat flags {flagged}")
    check(hm.peak_lane(pairs[2 * 256:3 * 256]).saturated, "zone sat flag")

    # reach the largest filter magnitude
    counts = [hm.COUNT_MAX] * hm.BINS
    outputs = hm.matched_filter(counts, [-128] * 12)
    check(min(outputs) == -12 * 65535 * 128, "largest magnitude")


def test_reset_taps():
    check(hm.reset_taps(8) == [1, 2, 3, 4, 4, 3, 2, 1], "taps for 8")
    check(hm.reset_taps(7) == [1, 2, 3, 4, 3, 2, 1], "taps for 7")
    check(hm.reset_taps(12) == [1, 2, 3, 4, 5, 6, 6, 5, 4, 3, 2, 1], "taps for 12")


def test_filter_against_numpy():
    rng = random.Random(7)
    for taps_count in range(hm.TAPS_MIN, hm.TAPS_MAX + 1):
        for _ in range(3):
            taps = [rng.randint(-128, 127) for _ in range(taps_count)]
            counts = [rng.choice((0, 0, 1, 5, 65535)) for _ in range(hm.BINS)]
            centre = (taps_count - 1) // 2
            padded = np.array([0] * centre + counts + [0] * (taps_count - 1 - centre),
                              dtype=np.int64)
            want = np.correlate(padded, np.array(taps, dtype=np.int64), "valid").tolist()
            check(hm.matched_filter(counts, taps) == want, f"filter with {taps_count} taps")

    # place an impulse by the centring rule
    counts = [0] * hm.BINS
    counts[100] = 1
    outputs = hm.matched_filter(counts, [10, 20, 30, 40, 50, 60, 70, 80])
    check(outputs[95:105] == [0, 80, 70, 60, 50, 40, 30, 20, 10, 0], f"impulse {outputs[95:105]}")


def test_peak_lane():
    values = [0] * hm.BINS
    values[40], values[41], values[42], values[300] = 7, 9, 9, 9
    pairs = [hm.ReadoutPair(0, m, values[2 * m], values[2 * m + 1], False)
             for m in range(hm.PAIRS)]
    found = hm.peak_lane(pairs)
    check((found.peak, found.peak_bin, found.below, found.above, found.total)
          == (9, 41, 7, 9, 34), f"peak {found}")

    # read missing neighbours as zero
    values = [-5] * hm.BINS
    values[511] = 3
    pairs = [hm.ReadoutPair(0, m, values[2 * m], values[2 * m + 1], False)
             for m in range(hm.PAIRS)]
    found = hm.peak_lane(pairs)
    check((found.peak_bin, found.below, found.above) == (511, -5, 0), f"edge peak {found}")


def test_fit():
    fit = hm.fit_zone(summary(peak=100, below=60, above=60), 64, 0, 256)
    check((fit.offset, fit.position, fit.valid, fit.amplitude) == (0, 2560, True, 100),
          f"symmetric {fit}")
    fit = hm.fit_zone(summary(peak=100, below=40, above=80), 64, 0, 256)
    check((fit.divisor, fit.quotient, fit.position) == (80, 64, 2624), f"rising {fit}")
    fit = hm.fit_zone(summary(peak=100, below=80, above=40), 64, 0, 256)
    check(fit.position == 2496, f"falling {fit}")
    fit = hm.fit_zone(summary(peak=100, below=50, above=71), 64, 0, 256)
    check((fit.divisor, fit.quotient) == (79, 34), f"floor {fit}")
    fit = hm.fit_zone(summary(peak=100, below=50, above=100), 64, 0, 256)
    check(fit.quotient == 128 and fit.position == 2688, f"largest offset {fit}")

    # zero the offset at both edges
    for peak_bin in (0, 511):
        fit = hm.fit_zone(summary(peak=100, peak_bin=peak_bin, below=10, above=90), 64, 300, 256)
        check(fit.edge and fit.offset == 0 and fit.position == 256 * peak_bin + 300,
              f"edge {fit}")

    # floor a negative ambient
    fit = hm.fit_zone(summary(total=-1000, peak=62), 64, 0, 256)
    check((fit.ambient, fit.above_ambient, fit.valid) == (-2, 64, True), f"ambient {fit}")
    fit = hm.fit_zone(summary(total=-1000, peak=61), 64, 0, 256)
    check(not fit.valid, f"threshold {fit}")
    fit = hm.fit_zone(summary(total=1023, peak=1), 0, 0, 256)
    check((fit.ambient, fit.above_ambient, fit.valid, fit.amplitude) == (1, 0, True, 0),
          f"zero amplitude {fit}")

    # clamp the position
    fit = hm.fit_zone(summary(peak=100, peak_bin=1, below=60, above=60), 64, -1000, 256)
    check(fit.position == 0, f"low clamp {fit}")
    fit = hm.fit_zone(summary(peak=100, peak_bin=511), 64, 200000, 256)
    check(fit.position == hm.POSITION_MAX, f"high clamp {fit}")

    # scale and saturate the amplitude
    cases = [(-5, 256, 0), (1000, 0, 0), (1000, 0x180, 1500), (3, 0x55, 0),
             (300, 0xFFFF, 65535), ((1 << 27) - 1, 1, 65535), ((1 << 27) - 1, 0, 0)]
    for above, gain, want in cases:
        fit = hm.fit_zone(summary(peak=above, peak_bin=0), 0, 0, gain)
        check(fit.amplitude == want, f"A {above} gain {gain}: {fit.amplitude}, want {want}")


def test_result_word():
    result = hm.Result(13, True, False, True, False, 0xBEEF, 63, 0x2ABCD)
    word = result.pack()
    check(word == 0xDABEEFFEABCD, f"word {word:012x}")
    check(hm.Result.unpack(word) == result, "unpack round trip")


def reset_word(index):
    taps = hm.reset_taps() + [0] * 12
    return sum((taps[4 * index + byte] & 0xFF) << (8 * byte) for byte in range(4))


def test_registers():
    registers = hm.Registers()
    reset = {hm.ADDR_ID: 0x48535401, hm.ADDR_CTRL: 0, hm.ADDR_STATUS: 1,
             hm.ADDR_WINDOW: 256, hm.ADDR_GUARD: 16, hm.ADDR_LATENCY: 32,
             hm.ADDR_THRESHOLD: 64, hm.ADDR_TAPS: reset_word(0), hm.ADDR_TAPS + 4: reset_word(1),
             hm.ADDR_TAPS + 8: 0, hm.ADDR_OFFSET + 60: 0, hm.ADDR_GAIN + 60: 0x100,
             0x100: 0, 0xFFC: 0}
    for address, value in reset.items():
        check(registers.read(address) == value, f"reset of {address:#x}")

    # apply clamps, masks and strobes
    registers.write(hm.ADDR_GUARD, 40)
    check(registers.guard == 32, "guard clamps to 32")
    registers.write(hm.ADDR_WINDOW, 0xABCD, 0x1)
    check(registers.window == 0x01CD, f"window {registers.window:#x}")
    registers.write(hm.ADDR_OFFSET + 4 * 3 + 2, 0xFFFFD120)
    check(registers.offsets[3] == -12000 and registers.read(hm.ADDR_OFFSET + 12) == 0xD120,
          "offset sign and width")
    registers.write(hm.ADDR_TAPS + 8, 0x7F7F7F7F)
    check(registers.read(hm.ADDR_TAPS + 8) == 0, "taps beyond TAPS")
    registers.write(hm.ADDR_TAPS + 4, 0x80FF0000, 0xC)
    check(registers.taps[4:6] == hm.reset_taps()[4:6] and registers.taps[6:8] == [-1, -128][:hm.TAPS - 6],
          f"taps {registers.taps}")
    wide = hm.Registers(12)
    wide.write(hm.ADDR_TAPS + 8, 0x807F01FE)
    check(wide.taps[8:] == [-2, 1, 127, -128], f"taps {wide.taps}")

    # start, request and clear
    registers.write(hm.ADDR_CTRL, 3)
    check(registers.run and registers.once and registers.read(hm.ADDR_CTRL) == 1, "ctrl")
    registers.late_flag = registers.sat_flag = True
    registers.late_count = 17
    registers.write(hm.ADDR_STATUS, 1 << 17)
    check(registers.late_flag and not registers.sat_flag, "status clears one bit")
    registers.write(hm.ADDR_LATE_COUNT, 0, 0x8)
    check(registers.late_count == 0, "late count clears")


def test_frame_copy():
    engine = hm.Engine()
    engine.write(hm.ADDR_WINDOW, 16)
    hit = hm.pack_pins([(1, 30), None, None, None])
    pins = [(cycle, hit) for cycle in range(12)]

    # copy THRESHOLD and GAIN at readout start
    timing = engine.begin_frame()
    engine.write(hm.ADDR_WINDOW, 8)
    engine.acquire(pins)
    engine.write(hm.ADDR_THRESHOLD, 1000)
    engine.write(hm.ADDR_GAIN + 4, 0x200)
    words = [hm.Result.unpack(word) for word in engine.end_frame()]
    zone = next(result for result in words if result.zone == 1)
    check(timing.window == 16 and engine.registers.hits[0] == 12, "running frame keeps WINDOW")
    check(not zone.valid and zone.amplitude == 2 * (12 * 4 - (12 * 20 >> 9)),
          f"frame copy {zone}")
    check(zone.frame == 0 and engine.read(hm.ADDR_STATUS) >> 8 & 0x3F == 1, "frame number")

    # keep later writes out of an earlier frame
    engine.write(hm.ADDR_THRESHOLD, 0)
    check(next(hm.Result.unpack(w) for w in engine.run_frame(pins) if w >> 44 == 1).valid,
          "next frame uses the new threshold")
    check(engine.begin_frame().window == 8, "next frame uses the new WINDOW")

    # drop a hit inside the frame
    engine.acquire([(30, hit)])
    zone = next(hm.Result.unpack(w) for w in engine.end_frame() if w >> 44 == 1)
    check(zone.dropped and engine.registers.late_count == 1, f"dropped {zone}")


def test_frame_modulo():
    engine = hm.Engine()
    engine.write(hm.ADDR_WINDOW, 1)
    frames = [hm.Result.unpack(engine.run_frame([])[0]).frame for _ in range(66)]
    check(frames == [f % 64 for f in range(66)], f"frames {frames[60:]}")


def test_dark_zone():
    engine = hm.Engine()
    engine.write(hm.ADDR_OFFSET + 4 * 9, 700)
    result = hm.Result.unpack(engine.run_frame([])[hm.STREAM_ORDER.index(9)])
    check(result.zone == 9 and result.edge and not result.valid and result.position == 700,
          f"dark zone {result}")


def test_cases():
    for name in CASE_NAMES:
        case, mismatches = hm.check_case(CASES / name)
        check(not mismatches, f"{name}: " + "; ".join(mismatches[:5]))
        check(64 <= case.window <= 256 and case.frames in (2, 3), f"{name} size")
        check([hm.Result.unpack(w).frame for w in case.results[-1]] == [case.frames - 1] * 16,
              f"{name} frame numbers")

    # refuse a malformed line
    folder = Path(hm.__file__).resolve().parent.parent / "build" / "model" / "bad_case"
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("meta.hex", "config.hex", "hits.hex", "results.hex"):
        (folder / name).write_text((CASES / CASE_NAMES[0] / name).read_text())
    (folder / "results.hex").write_text("0123456789ab\n0123 // note\n")
    try:
        hm.read_case(folder)
    except ValueError:
        pass
    else:
        raise AssertionError("a malformed line must be refused")


def test_r1_sweep():
    rows = r1_sweep.sweep()
    positions = [row[4].position for row in rows]
    check(all(r1_sweep.contiguous(row[3]) for row in rows), "R1 histograms contiguous")
    check(positions == sorted(positions) and len(set(positions)) == len(positions),
          f"R1 positions {positions}")


def main():
    tests = [(name, test) for name, test in globals().items()
             if name.startswith("test_") and callable(test)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=3, file=sys.stdout)
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
