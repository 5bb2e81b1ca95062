#!/usr/bin/env python3
# Bench runs from random starts

import argparse
import json
import os
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KIT_SRAM = Path("ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CLOCK_GATE_MODEL = Path("tests/scan/sg13g2_slgcp_1.v")
MISSES = Path("tb/bench_seeds.misses")
OUT = Path("build/checks/bench_seeds")
BUILD_SECONDS = 600
RUN_SECONDS = 300


def progress(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", flush=True)


class CheckError(Exception):
    pass


# The sign-off's top bench and the slice's extra bench, as its files give them
def benches():
    design = json.loads(Path("designs/hst_top.json").read_text())
    slice_config = tomllib.loads(Path("signoff/hst_slice.toml").read_text())
    period = design["clocks"][0]["period_ns"]
    found = [{"name": "top", "top": design["bench"]["top"],
              "files": design["files"] + design["bench"]["files"],
              "plusargs": design["bench"]["plusargs"], "period": period}]
    slice_design = json.loads(Path("designs/hst_slice.json").read_text())
    for extra in slice_config.get("extra_bench", []):
        found.append({"name": extra["top"], "top": extra["top"],
                      "files": slice_design["files"] + extra["files"],
                      "plusargs": extra["plusargs"], "period": slice_design["clocks"][0]["period_ns"]})
    if not found[0]["plusargs"] or len(found) < 2:
        raise CheckError("no bench runs found in designs/hst_top.json or signoff/hst_slice.toml")
    return found


def build(bench, kit, work, cores):
    objects = work / f"obj_{bench['name']}"
    sources = [kit / name for name in SRAM_MODELS] + [CLOCK_GATE_MODEL] + [Path(name) for name in bench["files"]]
    for path in sources:
        if not path.exists():
            raise CheckError(f"missing {path}")

    # Build as the sign-off does: unknowns become values chosen at run time
    command = ["verilator", "--binary", "--timing", "-j", str(cores), "--timescale", "1ns/1ps",
               "--top-module", bench["top"], "--Mdir", str(objects), "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"] + [str(path) for path in sources]
    log = work / f"build_{bench['name']}.log"
    progress(f"build {bench['name']} bench")
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"build of the {bench['name']} bench timed out, see {log}")
    except FileNotFoundError:
        raise CheckError("no verilator on PATH")
    if result.returncode != 0:
        raise CheckError(f"build of the {bench['name']} bench failed, see {log}")
    progress(f"built {bench['name']} bench in {time.time() - started:.0f} s")
    return objects / "bench"


def run_name(plusargs):
    return ",".join(part.lstrip("+") for part in plusargs.split())


# Passed only with BENCH PASS as the last line, no failure word and a clean
# exit. Verilator's own report after $finish starts each line with "- ".
def judge(log_text, code):
    lines = [line for line in log_text.splitlines() if line.strip() and not line.startswith("- ")]
    if code is None:
        return "time-out"
    if any("BENCH FAIL" in line for line in lines):
        first = next((line for line in lines if line.startswith("ERROR")), "BENCH FAIL")
        return first.strip()
    for line in lines:
        if "%Error" in line or "Assertion failed" in line or "$error" in line:
            return line.strip()
    if code != 0:
        return f"exit code {code}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def run_one(binary, bench, plusargs, seed, work, seconds):
    name = f"{bench['name']}:{run_name(plusargs)}:seed={seed}"
    log = work / f"{name.replace(':', '_').replace('=', '-')}.log"
    command = [str(binary.resolve())] + plusargs.split() + [
        f"+verilator+seed+{seed}", "+verilator+rand+reset+2", f"+period_ns={bench['period']}"]
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    return name, judge(log.read_text(errors="replace"), code), time.time() - started, log


def read_misses():
    misses = {}
    if MISSES.exists():
        for line in MISSES.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                misses[key] = reason.strip()
    return misses


def seed_list(text):
    seeds = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        seeds += range(int(low), int(high or low) + 1)
    return seeds


def main():
    parser = argparse.ArgumentParser(description="Run every bench run of both sign-offs from random starts")
    parser.add_argument("--seeds", default="1-8", help="Verilator seeds, such as 1-8 or 2,5")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--self-test", action="store_true",
                        help="plant an unknown test and a time-out, and pass only if both fail")
    options = parser.parse_args()

    OUT.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set")
        kit = Path(os.environ["PDK_ROOT"]) / KIT_SRAM
        found = benches()
        if options.self_test:
            found = found[:1]
        binaries = {bench["name"]: build(bench, kit, OUT, options.jobs) for bench in found}

        # Each run from each random start, or for the self-test an unknown
        # test and a time-out on the longest run
        if options.self_test:
            if "+test=forward" not in found[0]["plusargs"]:
                raise CheckError("the top bench has no forward run for the self-test")
            jobs = [(found[0], "+test=no_such_test", 1, RUN_SECONDS), (found[0], "+test=forward", 1, 1)]
        else:
            jobs = [(bench, plusargs, seed, RUN_SECONDS) for bench in found
                    for plusargs in bench["plusargs"] for seed in seed_list(options.seeds)]
        progress(f"{len(jobs)} runs on {options.jobs} cores")
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            results = list(pool.map(lambda job: run_one(binaries[job[0]["name"]], job[0], job[1], job[2], OUT,
                                                         job[3]), jobs))
    except CheckError as error:
        print(f"FAIL {error}", flush=True)
        return 1

    # A self-test passes only if every planted run fails
    if options.self_test:
        caught = [name for name, verdict, _, _ in results if verdict]
        for name, verdict, _, _ in results:
            print(f"self-test {name}: {verdict or 'passed'}", flush=True)
        if len(caught) != len(results):
            print("FAIL the seed runner passed a planted failure", flush=True)
            return 1
        print("seed runner caught every planted failure", flush=True)
        return 0

    # Judge each run against the list of known misses
    misses = read_misses()
    for name, verdict, seconds, log in results:
        if verdict and name in misses:
            print(f"miss {name}: {verdict} (listed: {misses[name]})", flush=True)
        elif verdict:
            print(f"FAIL {name}: {verdict}, see {log}", flush=True)
            failures.append(name)
        elif name in misses:
            print(f"FAIL {name}: passes but is listed as a miss in {MISSES}", flush=True)
            failures.append(name)
        else:
            print(f"pass {name} ({seconds:.0f} s)", flush=True)
    known = sum(1 for name, verdict, _, _ in results if verdict and name in misses)
    print(f"{len(results)} runs: {len(results) - known - len(failures)} pass, {known} listed misses, "
          f"{len(failures)} fail", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
