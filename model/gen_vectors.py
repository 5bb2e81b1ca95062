#!/usr/bin/env python3
# Top-level test vectors

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

sys.dont_write_bytecode = True

import hst_model as hm

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"


@dataclass(frozen=True)
class ZonePlan:
    tof_ps: tuple = None
    signal_rate: float = 0.0
    ambient_rate: float = 0.0
    jitter_ps: float = 0.0
    near_ps: float = None
    near_rate: float = 0.0


@dataclass(frozen=True)
class CasePlan:
    name: str
    seed: int
    window: int
    frames: int
    config: tuple
    zones: tuple
    expect: dict


def expected_bin(tof_ps):
    return tof_ps / hm.FINE_PS + 1


def build_frame(rng, plan, frame):
    subframes = []
    for phase in range(4):
        lanes = []
        for lane in range(hm.LANES):
            zone_bins = []
            for zone in range(hm.LOCAL_ZONES):
                zone_plan = plan.zones[4 * lane + zone]
                tof = None if zone_plan.tof_ps is None else zone_plan.tof_ps[frame]
                bins = hm.photon_bins(rng, phase, plan.window, tof, zone_plan.signal_rate,
                                      zone_plan.ambient_rate, zone_plan.jitter_ps)

                # add the cover glass return, drawn only where a plan has one
                if zone_plan.near_rate:
                    bins += hm.photon_bins(rng, phase, plan.window, zone_plan.near_ps,
                                           zone_plan.near_rate, 0.0, zone_plan.jitter_ps)
                zone_bins.append(bins)

            # refuse a lane that would lose photons
            load = sum(len(bins) for bins in zone_bins)
            if load > plan.window:
                raise ValueError(f"{plan.name}: frame {frame} sub-frame {phase} lane {lane} "
                                 f"has {load} photons for {plan.window} cycles")
            lanes.append(hm.lane_slots(rng, zone_bins, plan.window))
        subframes.append(hm.subframe_words(lanes))
    return subframes


def check_intent(plan, frame, engine, words):
    problems = []
    for word in words:
        result = hm.Result.unpack(word)
        zone = result.zone
        zone_plan = plan.zones[zone]
        want = plan.expect.get(zone, {"target": True})

        # compare against the intended outcome
        for name in ("valid", "edge", "position", "amplitude"):
            if name in want and getattr(result, name) != want[name]:
                problems.append(f"zone {zone}: {name} {getattr(result, name)}, "
                                f"intended {want[name]}")
        if want.get("target"):
            offset = engine.registers.offsets[zone]
            found = (result.position - offset) / 256
            near = expected_bin(zone_plan.tof_ps[frame])
            if not result.valid or result.edge or abs(found - near) > 2:
                problems.append(f"zone {zone}: target at bin {near:.1f}, found "
                                f"{found:.2f} valid {result.valid} edge {result.edge}")
    if problems:
        raise AssertionError(f"{plan.name} frame {frame}:\n  " + "\n  ".join(problems))


# Each near return that BLANK hides must be the peak without it, so that
# the case shows the blanking at work
def check_blanking(plan, frame, engine):
    blank = engine.registers.blank
    problems = []
    for zone, zone_plan in enumerate(plan.zones):
        if not zone_plan.near_rate or zone_plan.tof_ps is None:
            continue
        pairs = engine.readout[zone // 4][(zone % 4) * hm.PAIRS:(zone % 4 + 1) * hm.PAIRS]
        unblanked = hm.peak_lane(pairs, 0).peak_bin
        if unblanked >= blank:
            problems.append(f"zone {zone}: without BLANK the peak is at bin {unblanked}, "
                            f"not below BLANK {blank}")
    if problems:
        raise AssertionError(f"{plan.name} frame {frame}:\n  " + "\n  ".join(problems))


def print_results(words):
    print("    zone valid edge amplitude  position  fine bin")
    for word in words:
        result = hm.Result.unpack(word)
        print(f"    {result.zone:4d} {int(result.valid):5d} {int(result.edge):4d} "
              f"{result.amplitude:9d} {result.position:9d} {result.position / 256:9.2f}")


def make_case(plan):
    rng = random.Random(plan.seed)
    engine = hm.Engine()
    for address, data in plan.config:
        engine.write(address, data)
    if engine.registers.window != plan.window:
        raise ValueError(f"{plan.name}: configuration does not set WINDOW {plan.window}")

    hits = []
    results = []
    for frame in range(plan.frames):
        subframes = build_frame(rng, plan, frame)
        timing = engine.begin_frame()
        engine.acquire(hm.window_pins(timing, subframes))
        words = engine.end_frame()

        # report lane load and results
        loads = [max(sum(1 for word in subframe if word >> (hm.PIN_VALID_SHIFT + lane) & 1)
                     for subframe in subframes) for lane in range(hm.LANES)]
        print(f"  frame {frame}: busiest sub-frame per lane {loads} of {plan.window} cycles")
        print_results(words)
        check_intent(plan, frame, engine, words)
        if engine.registers.blank:
            check_blanking(plan, frame, engine)

        hits.append(subframes)
        results.append(words)
    return hm.Case(plan.window, list(plan.config), hits, results)


def targets_plan():
    first = (1310, 3270, 5480, 7125, 9050, 10890, 12640, 14420,
             16230, 18010, 19875, 21540, 23390, 25180, 27020, 28760)
    second = (24150, 2480, 17330, 30020, 6210, 13770, 27890, 8640,
              20460, 4030, 11890, 29310, 15540, 22720, 1890, 26380)
    zones = tuple(ZonePlan((first[z], second[z]), 0.08 + 0.004 * z, 0.08, 60.0)
                  for z in range(hm.ZONES))
    config = ((hm.ADDR_WINDOW, 128),)
    return CasePlan("vec_targets", 101, 128, 2, config, zones, {})


def calibrated_plan():
    window = 96
    frames = 3
    taps = (-4, -1, 6, 14, 11, 5, 0, -3)
    offsets = {0: 1000, 1: -12000, 4: -300, 6: -500, 7: 2000, 9: 32767, 10: -32768, 13: 0x1234}
    gains = {2: 0, 3: 0xFFFF, 8: 0x0080, 11: 0x0200, 14: 0x0040, 15: 0x0155}
    threshold = 150

    # set timing, threshold and taps
    config = [(hm.ADDR_WINDOW, window), (hm.ADDR_GUARD, 12), (hm.ADDR_LATENCY, 20),
              (hm.ADDR_THRESHOLD, threshold)]
    for w in range(2):
        word = sum((taps[4 * w + b] & 0xFF) << (8 * b) for b in range(4))
        config.append((hm.ADDR_TAPS + 4 * w, word))

    # set offsets, one sign-extended to 32 bits
    for zone, offset in sorted(offsets.items()):
        data = offset & 0xFFFFFFFF if zone == 1 else offset & 0xFFFF
        config.append((hm.ADDR_OFFSET + 4 * zone, data))
    for zone, gain in sorted(gains.items()):
        config.append((hm.ADDR_GAIN + 4 * zone, gain))

    # place targets, moving a little each frame
    base = {0: 6140, 1: 1420, 2: 9800, 3: 15230, 4: 20110, 8: 4330, 9: 26650,
            10: 12010, 11: 17770, 12: 23480, 13: 2950, 14: 29100, 15: 8020}
    zones = []
    for zone in range(hm.ZONES):
        if zone in base:
            tofs = tuple(base[zone] + 310 * f for f in range(frames))
            zones.append(ZonePlan(tofs, 0.12, 0.05, 40.0))
        elif zone == 5:
            zones.append(ZonePlan(None, 0.0, 0.15))
        elif zone == 6:
            zones.append(ZonePlan((31950.0,) * frames, 0.25, 0.01))
        else:
            zones.append(ZonePlan())

    expect = {
        1: {"target": False, "valid": True, "edge": False, "position": 0},
        2: {"target": True, "amplitude": 0},
        3: {"target": True, "amplitude": hm.AMPLITUDE_MAX},
        5: {"valid": False},
        6: {"valid": True, "edge": True, "position": 511 * 256 - 500},
        7: {"valid": False, "edge": True, "amplitude": 0, "position": 2000},
    }
    return CasePlan("vec_calibrated", 202, window, frames, tuple(config), tuple(zones), expect)


def blanking_plan():
    window = 128
    frames = 2
    blank = 24
    offsets = {3: 700, 12: -400, 14: 250}

    # set timing, threshold and BLANK
    config = [(hm.ADDR_WINDOW, window), (hm.ADDR_GUARD, 8), (hm.ADDR_LATENCY, 16),
              (hm.ADDR_THRESHOLD, 20), (hm.ADDR_BLANK, blank)]
    config += [(hm.ADDR_OFFSET + 4 * zone, offset & 0xFFFF) for zone, offset in sorted(offsets.items())]

    # a cover glass return in the first bins and a weaker far target
    zones = []
    for zone in range(12):
        tofs = tuple(9000.0 + 1700.0 * zone + 2900.0 * f for f in range(frames))
        zones.append(ZonePlan(tofs, 0.04, 0.01, 60.0, 250.0 + 15.0 * zone, 0.12))

    # the return's tail across BLANK with nothing above it, no return, a target below BLANK
    zones.append(ZonePlan(None, 0.0, 0.002, 60.0, 1312.0, 0.12))
    zones.append(ZonePlan(None, 0.0, 0.002, 60.0, 1330.0, 0.12))
    zones.append(ZonePlan((20500.0, 21100.0), 0.05, 0.01, 60.0))
    zones.append(ZonePlan((600.0, 620.0), 0.1, 0.01, 60.0))

    expect = {
        12: {"valid": True, "edge": True, "position": 256 * blank - 400},
        13: {"valid": True, "edge": True, "position": 256 * blank},
        15: {"valid": False},
    }
    return CasePlan("vec_blanking", 303, window, frames, tuple(config), tuple(zones), expect)


def check_cases(folder, names):
    failures = 0
    for name in names:
        path = folder / name
        case, mismatches = hm.check_case(path)
        status = "pass" if not mismatches else f"FAIL, {len(mismatches)} words differ"
        print(f"check {name}: {case.frames} frames, W {case.window}, "
              f"{len(case.config)} config writes: {status}")
        for line in mismatches[:10]:
            print(f"  {line}")
        failures += bool(mismatches)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write and check the top-level test vectors.")
    parser.add_argument("--out", type=Path, default=CASES, help="folder of the case folders")
    parser.add_argument("--check", action="store_true",
                        help="only re-read the existing cases and compare with the model")
    args = parser.parse_args()

    plans = [targets_plan(), calibrated_plan(), blanking_plan()]
    if not args.check:
        for plan in plans:
            print(f"generate {plan.name}: {plan.frames} frames, W {plan.window}, seed {plan.seed}")
            case = make_case(plan)
            hm.write_case(case, args.out / plan.name)
            print(f"  wrote {args.out / plan.name}")

    failures = check_cases(args.out, [plan.name for plan in plans])
    if failures:
        print(f"{failures} case(s) failed")
        return 1
    print("all cases pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
