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
CASE_NAMES = ("vec_targets", "vec_calibrated", "vec_blanking")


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


def zone_pairs(values):
    return [hm.ReadoutPair(0, m, values[2 * m], values[2 * m + 1], False) for m in range(hm.PAIRS)]


def outputs_with(points, fill=0):
    values = [fill] * hm.BINS
    for fine, value in points.items():
        values[fine] = value
    return values


def test_blank_peak():
    # hide a strong near return behind BLANK
    values = outputs_with({3: 400, 4: 900, 5: 420, 300: 50, 301: 80, 302: 30})
    found = hm.peak_lane(zone_pairs(values))
    check((found.peak, found.peak_bin, found.at_blank) == (900, 4, False), f"unblanked {found}")
    found = hm.peak_lane(zone_pairs(values), 16)
    check((found.peak, found.peak_bin, found.below, found.above, found.at_blank)
          == (80, 301, 50, 30, False), f"blanked near return {found}")
    fit = hm.fit_zone(found, 0, 0, 256)
    check(not fit.edge and fit.position == 256 * 301 - 128 * 20 // 80, f"far fit {fit}")

    # keep the first maximum of the lane values
    values = outputs_with({10: 70, 40: 70, 90: 70})
    check(hm.peak_lane(zone_pairs(values), 11).peak_bin == 40, "first maximum above BLANK")
    check(hm.peak_lane(zone_pairs(values), 10).at_blank, "maximum on BLANK")

    # a dark zone peaks on BLANK
    found = hm.peak_lane(zone_pairs(outputs_with({}, -3)), 77)
    check((found.peak_bin, found.below, found.at_blank) == (77, hm.BLANKED, True), f"dark zone {found}")

    # a peak on BLANK has the blanked value below it, whatever the output there
    for below, peak, above in ((30, 10, 0), (20, 10, 0), (12, 10, 9), (11, 10, 2), (5, 10, 5)):
        for blank in (1, 200, 510):
            values = outputs_with({blank - 1: below, blank: peak, blank + 1: above})
            found = hm.peak_lane(zone_pairs(values), blank)
            check((found.peak_bin, found.below, found.above, found.at_blank)
                  == (blank, hm.BLANKED, above, True), f"BLANK {blank}: {found}")
            fit = hm.fit_zone(found, 0, 100, 256)
            check(fit.edge and fit.offset == 0 and fit.divisor == 0
                  and fit.position == 256 * blank + 100, f"BLANK {blank}: {fit}")

    # one bin above BLANK is fitted as usual, its lower neighbour unblanked
    values = outputs_with({199: 50, 200: 8, 201: 10, 202: 3})
    fit = hm.fit_zone(hm.peak_lane(zone_pairs(values), 200), 0, 0, 256)
    check(not fit.edge and (fit.divisor, fit.quotient, fit.position) == (9, 71, 256 * 201 - 71),
          f"above BLANK {fit}")

    # BLANK 511 leaves one bin, an edge
    values = outputs_with({100: 500, 510: 40, 511: 7})
    found = hm.peak_lane(zone_pairs(values), 511)
    fit = hm.fit_zone(found, 0, -20, 256)
    check((found.peak_bin, found.below, found.above, found.at_blank) == (511, hm.BLANKED, 0, True)
          and fit.edge and fit.position == 511 * 256 - 20, f"BLANK 511 {fit}")
    try:
        hm.peak_lane(zone_pairs(values), 512)
    except ValueError:
        pass
    else:
        raise AssertionError("BLANK 512 must be refused")


def test_blank_zero_unchanged():
    rng = random.Random(16)
    for _ in range(200):
        values = [rng.choice((-40, 0, 3, 3, 17, 250, rng.randint(-9, 900))) for _ in range(hm.BINS)]
        found = hm.peak_lane(zone_pairs(values), 0)
        first = values.index(max(values))
        below = values[first - 1] if first > 0 else 0
        above = values[first + 1] if first < hm.BINS - 1 else 0
        check((found.peak_bin, found.total, found.below, found.above, found.at_blank)
              == (first, sum(values), below, above, False),
              f"BLANK 0 peak {found.peak_bin}, first maximum {first}")
        fit = hm.fit_zone(found, 0, 0, 256)
        check(fit.edge == (first in (0, hm.BINS - 1)), "BLANK 0 edge")
        check(fit.ambient == sum(values) >> 9, f"BLANK 0 ambient {fit.ambient}")


def test_blank_ambient():
    values = outputs_with({2: 5000, 3: 9000, 4: 5000, 250: 700})
    for blank in (0, 1, 5, 8, 250, 511):
        found = hm.peak_lane(zone_pairs(values), blank)
        check(found.total == sum(values[blank:]) + blank * hm.BLANKED, f"BLANK {blank}: sum {found.total}")
        fit = hm.fit_zone(found, 0, 0, 256)
        check(fit.ambient == sum(values[blank:]) // 512, f"BLANK {blank}: ambient {fit.ambient}")
    fit = hm.fit_zone(hm.peak_lane(zone_pairs(values), 8), 0, 0, 256)
    check((fit.ambient, fit.amplitude) == (1, 699), f"ambient without the near return {fit}")

    # the least and largest outputs, and random zones across the range
    least = -12 * 128 * hm.COUNT_MAX
    largest = 12 * 127 * hm.COUNT_MAX
    check(least == -100661760 and least > hm.BLANKED, f"least output {least}")
    rng = random.Random(14)
    zones = [([least] * hm.BINS, 511), ([least] * hm.BINS, 0), ([least] * hm.BINS, 1),
             ([largest] * hm.BINS, 511), ([largest] * hm.BINS, 0)]
    for _ in range(300):
        spread = rng.choice((1000, 1 << 20, largest))
        zones.append(([rng.randint(max(least, -spread), spread) for _ in range(hm.BINS)],
                      rng.choice((0, 1, 2, 9, 255, 256, 510, 511, rng.randint(0, 511)))))
    for values, blank in zones:
        found = hm.peak_lane(zone_pairs(values), blank)
        fit = hm.fit_zone(found, 0, 0, 256)
        searched = values[blank:]
        first = blank + searched.index(max(searched))
        check(hm.fits_signed(found.total, hm.SUM_BITS), f"BLANK {blank}: sum {found.total}")
        check(fit.ambient == sum(searched) // 512, f"BLANK {blank}: ambient {fit.ambient}")
        check((found.peak_bin, found.peak) == (first, values[first]), f"BLANK {blank}: peak {found}")
        check(fit.edge == (first in (0, hm.BINS - 1) or (blank > 0 and first == blank)),
              f"BLANK {blank}: edge {fit}")
        check(blank > 0 or fit.above_ambient >= 0, f"BLANK 0: peak below the ambient {fit}")

    # every searched output below the ambient, which only BLANK > 0 allows
    counts = [10 if fine >= 500 else 0 for fine in range(hm.BINS)]
    found = hm.peak_lane(hm.slice_readout([counts], [-1] * 7), 500)
    fit = hm.fit_zone(found, 0, 0, 256)
    check((found.peak_bin, found.peak, fit.ambient, fit.above_ambient, fit.valid, fit.amplitude)
          == (500, -40, -2, -38, False, 0), f"peak below the ambient {found} {fit}")


def test_blank_register():
    registers = hm.Registers()
    check(registers.read(hm.ADDR_BLANK) == 0, "BLANK resets to 0")
    registers.write(hm.ADDR_BLANK, 0xFFFFFFFF)
    check(registers.read(hm.ADDR_BLANK) == 0x1FF, f"BLANK {registers.read(hm.ADDR_BLANK):#x}")
    registers.write(hm.ADDR_BLANK + 3, 0x00000012, 0x1)
    check(registers.blank == 0x112, f"BLANK low byte {registers.blank:#x}")
    registers.write(hm.ADDR_BLANK, 0x0000FE00, 0x2)
    check(registers.blank == 0x012, f"BLANK bit 8 {registers.blank:#x}")
    registers.write(hm.ADDR_BLANK, 0xFFFF0000, 0xC)
    check(registers.blank == 0x012, "BLANK upper bytes")


def near_and_far_pins():
    near = hm.pack_pins([(2, 1), None, None, None])
    far = hm.pack_pins([(2, 60), None, None, None])
    return [(cycle, near if cycle % 3 else far) for cycle in range(12)]


def zone_result(words, zone):
    return next(result for result in map(hm.Result.unpack, words) if result.zone == zone)


def test_blank_frame_copy():
    engine = hm.Engine()
    engine.write(hm.ADDR_WINDOW, 16)
    pins = near_and_far_pins()
    near = zone_result(engine.run_frame(pins), 2)
    check(not near.edge and near.position // 256 in range(4, 8), f"near return at BLANK 0 {near}")

    # a write in acquisition reaches this frame's readout
    engine.begin_frame()
    engine.write(hm.ADDR_BLANK, 40)
    engine.acquire(pins)
    far = zone_result(engine.end_frame(), 2)
    check(not far.edge and far.position // 256 in range(240, 244), f"far target {far}")

    # a write after readout start waits for the next frame
    engine.write(hm.ADDR_BLANK, 0)
    check(engine.fits[2][0].peak_bin == 243, f"copy of frame 1 {engine.fits[2][0]}")
    again = zone_result(engine.run_frame(pins), 2)
    check(again.position == near.position and again.frame == 2, f"BLANK 0 again {again}")


# Review cases of the blanking change: 7 taps, GAIN 256, OFFSET 0,
# THRESHOLD 16, 4 counts in every bin, a target of 8 counts at bin 300 and
# a near return of 400 counts in each of bins 0 to 5
REVIEW_TAPS = [1, 2, 3, 4, 3, 2, 1]
REVIEW_THRESHOLD = 16


def review_counts(near=True, target=True, extra=None):
    counts = [4] * hm.BINS
    if target:
        counts[300] += 8
    if near:
        for fine in range(6):
            counts[fine] += 400
    for fine, count in (extra or {}).items():
        counts[fine] = min(counts[fine] + count, hm.COUNT_MAX)
    return counts


def review_fit(counts, blank):
    pairs = hm.slice_readout([counts], REVIEW_TAPS)
    found = hm.peak_lane(pairs, blank)
    return found, hm.fit_zone(found, REVIEW_THRESHOLD, 0, 256)


def test_review_b1_ambient():
    # the near return at BLANK 0 is the peak, as in release 1.3
    found, fit = review_fit(review_counts(), 0)
    check((found.peak_bin, found.total, fit.ambient) == (3, 67216, 131), f"B1 at BLANK 0 {found} {fit}")

    # the same zone without the return sets the amplitude to aim for
    _, bare = review_fit(review_counts(near=False), 0)
    check((bare.ambient, bare.above_ambient, bare.valid, bare.amplitude) == (64, 32, True, 32),
          f"B1 without the return {bare}")

    # BLANK 9 reports the target with the return left out of the ambient
    found, fit = review_fit(review_counts(), 9)
    check((found.peak_bin, found.peak, fit.position, fit.valid, fit.edge) == (300, 96, 76800, True, False),
          f"B1 at BLANK 9 {found} {fit}")
    check(fit.ambient == 63 and abs(fit.amplitude - 32) <= 1, f"B1 amplitude {fit}")
    _, bare = review_fit(review_counts(near=False), 9)
    check(bare.amplitude == fit.amplitude, f"B1 without the return at BLANK 9 {bare}")

    # a saturated bin 0 at BLANK 0
    _, fit = review_fit(review_counts(near=False, extra={0: 70000}), 0)
    check(fit.ambient == 1343, f"B1 with bin 0 saturated {fit}")


def test_review_b2_tail():
    outputs = hm.matched_filter(review_counts(), REVIEW_TAPS)
    check(outputs[6] == 2464 and outputs[6] == max(outputs[6:]), f"B2 outputs {outputs[:10]}")
    found, fit = review_fit(review_counts(), 6)
    check((found.peak_bin, fit.edge, fit.position, fit.valid) == (6, True, 1536, True), f"B2 at BLANK 6 {fit}")
    for blank in (7, 8):
        found, fit = review_fit(review_counts(), blank)
        check((found.peak_bin, fit.edge, fit.position) == (blank, True, 256 * blank),
              f"B2 at BLANK {blank} {found} {fit}")
    found, fit = review_fit(review_counts(), 9)
    check((found.peak_bin, fit.edge) == (300, False), f"B2 at BLANK 9 {found} {fit}")


def test_review_b3_saturated():
    counts = review_counts(near=False, extra={0: 70000})
    outputs = hm.matched_filter(counts, REVIEW_TAPS)
    check(counts[0] == hm.COUNT_MAX and (outputs[0], outputs[3]) == (262164, 65595),
          f"B3 outputs {outputs[:5]}")

    # the flag covers the blanked bins, the rule of release 1.3
    for blank, peak_bin in ((0, 0), (3, 3), (4, 300)):
        found, fit = review_fit(counts, blank)
        check(found.saturated and found.peak_bin == peak_bin, f"B3 at BLANK {blank} {found}")
    found, _ = review_fit(review_counts(near=False), 4)
    check(not found.saturated, f"B3 without the saturated bin {found}")


def test_review_b4_on_blank():
    counts = review_counts(near=False, target=False, extra={100: 40, 101: 30})
    outputs = hm.matched_filter(counts, REVIEW_TAPS)
    check(outputs[99:102] == [244, 314, 304], f"B4 outputs {outputs[99:102]}")
    for blank in (0, 99):
        found, fit = review_fit(counts, blank)
        check((found.peak_bin, fit.edge, fit.divisor, fit.offset, fit.position)
              == (100, False, 80, 96, 25696), f"B4 at BLANK {blank} {fit}")

    # a peak on BLANK loses its fit, as the specification states
    found, fit = review_fit(counts, 100)
    check((found.peak_bin, found.at_blank, fit.edge, fit.offset, fit.position)
          == (100, True, True, 0, 25600), f"B4 at BLANK 100 {fit}")
    found, fit = review_fit(counts, 101)
    check((found.peak_bin, fit.edge, fit.position) == (101, True, 25856), f"B4 at BLANK 101 {fit}")


def test_review_c1_c3_background():
    # a BLANK far past the return peaks on the flat background
    found, fit = review_fit(review_counts(), 320)
    check((found.peak_bin, found.peak, fit.ambient, fit.above_ambient, fit.valid, fit.edge)
          == (320, 64, 23, 41, True, True), f"C1 at BLANK 320 {found} {fit}")

    # a base zone alone at BLANK 9
    found, fit = review_fit(review_counts(near=False, target=False), 9)
    check((found.peak_bin, fit.edge, fit.above_ambient, fit.valid) == (9, True, 2, False),
          f"C3 at BLANK 9 {found} {fit}")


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
