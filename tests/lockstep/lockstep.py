#!/usr/bin/env python3
# Lockstep comparison with release 1.4

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RELEASE_COMMIT = "7871770"
RELEASE_PATCH = Path("eco/blanking.patch")
PREFIX = "r14_"
REFERENCE = Path("tests/lockstep/release14")
REFERENCE_HEADER = ("// Release 1.4's file, written by tests/lockstep/lockstep.py --write-reference "
                    "from 7871770 and eco/blanking.patch\n")
KIT = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_MODELS = [KIT / "RM_IHPSG13_2P_256x32_c2_bm_bist.v", KIT / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CLOCK_GATE_MODEL = Path("tests/scan/sg13g2_slgcp_1.v")
BENCH = Path("tests/lockstep/lockstep_tb.sv")
BUILD_SECONDS = 600
RUN_SECONDS = 300
THREADS = 4

# Each run: name and plusargs. The pclk phase differs from run to run, so
# that accesses meet the core clock at other offsets.
RUNS = [
    ("ready-high", ["+seed=1", "+ready=high", "+map", "+cycles=40000", "+pclk_phase=3.913"]),
    ("ready-random", ["+seed=2", "+ready=random", "+cycles=40000", "+pclk_phase=11.2"]),
    ("stalls-short", ["+seed=3", "+ready=bursty", "+short", "+cycles=40000", "+pclk_phase=0.7"]),
    ("random-short", ["+seed=4", "+ready=random", "+short", "+cycles=40000", "+pclk_phase=17.05"]),
    ("tiny-stalls", ["+seed=7", "+ready=random", "+duty=15", "+tiny", "+cycles=200000", "+pclk_phase=9.1"]),
    ("frame-stalls", ["+seed=8", "+ready=frame", "+cycles=40000", "+pclk_phase=12.5"]),
    ("resets", ["+seed=5", "+ready=high", "+resets", "+cycles=40000", "+pclk_phase=6.6"]),
    ("saturated", ["+seed=6", "+ready=random", "+saturate", "+cycles=8000", "+pclk_phase=14.4"]),
    ("status-polls", ["+seed=9", "+ready=high", "+short", "+status_polls", "+cycles=80000", "+pclk_phase=5.3"]),
]
# Runs that are known to differ, each with its cause. They still run and
# report their mismatches, and the check fails if an unlisted run differs.
LISTED_MISSES = {
    "stalls-short": "the receiver stalls while release 2.0's last words of a frame are still in the buffer, "
                    "so the next readout start, which waits for an empty buffer, and every later frame move",
    "tiny-stalls": "as stalls-short, with windows of up to 2 cycles",
    "frame-stalls": "as stalls-short, the receiver stalling after release 1.4's last word of each frame",
}
FAULT_RUN = ("planted-fault", ["+seed=1", "+ready=high", "+cycles=12000", "+pclk_phase=3.913"])
ACQUISITION = ("tdc_gate", "lt_phase", "lt_strobe")
FAULT_FIRST = ACQUISITION + ("frame_start (internal)",)
NOTICE = "STEP_FINISH - 5'd2 - 5'(lane)"


def progress(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", flush=True)


class CheckError(Exception):
    pass


def command(arguments, what, log=None, seconds=120, cwd=None):
    try:
        result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=seconds,
                                cwd=cwd)
    except FileNotFoundError:
        raise CheckError(f"{what}: no {arguments[0]} on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} timed out after {seconds} s")
    text = result.stdout.decode(errors="replace")
    if log:
        Path(log).write_text(text)
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-12:])
        raise CheckError(f"{what} failed with code {result.returncode}" + (f", see {log}" if log else "")
                         + f":\n{tail}")
    return text


def rename(folder, files):
    # prefix every module and package that the files declare
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", path.read_text(), re.M))
    if "hst_top" not in names:
        raise CheckError(f"no module hst_top among the reference files in {folder}")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    for path in files:
        path.write_text(pattern.sub(lambda match: PREFIX + match.group(1), path.read_text()))
    return sorted(names)


def rtl_part(patch_text):
    sections = re.split(r"(?m)^(?=diff )", patch_text)
    kept = [section for section in sections
            if re.match(r"diff \S+ a/rtl/\S+ b/rtl/\S+", section)]
    return "".join(kept), len(kept)


def release_files(repo, folder):
    # release 1.4's RTL from its commit, with the RTL part of the blanking patch
    if not shutil.which("git"):
        raise CheckError("git is not on PATH, so release 1.4's RTL can't be generated")
    try:
        command(["git", "-C", str(repo), "rev-parse", "--verify", "--quiet", f"{RELEASE_COMMIT}^{{commit}}"],
                "finding the release commit")
    except CheckError:
        raise CheckError(f"commit {RELEASE_COMMIT} (release 1.4 before its blanking patch) is not in {repo}")
    design = json.loads(command(["git", "-C", str(repo), "show", f"{RELEASE_COMMIT}:designs/hst_top.json"],
                                "reading the release's design file"))
    names = []
    for name in design["files"]:
        text = command(["git", "-C", str(repo), "show", f"{RELEASE_COMMIT}:{name}"], f"reading {name}")
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        names.append(name)
    patch_path = repo / RELEASE_PATCH
    if not patch_path.exists():
        raise CheckError(f"missing {patch_path}")
    patch_text, sections = rtl_part(patch_path.read_text())
    if sections == 0:
        raise CheckError(f"{patch_path} has no rtl/ section")
    (folder / "rtl.patch").write_text(patch_text)
    command(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i", "rtl.patch"],
            "applying the RTL part of the blanking patch", log=folder / "patch.log", cwd=folder)
    return names


def md5(text):
    return hashlib.md5(text.encode()).hexdigest()


def write_reference(repo, out):
    # Keep release 1.4's files that differ from the tree, and the checksum of
    # every file, so that the comparison needs no history
    folder = out / "release"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    names = release_files(repo, folder)
    target = repo / REFERENCE
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    manifest = []
    kept = 0
    for name in names:
        text = (folder / name).read_text()
        manifest.append(f"{md5(text)}  {name}")
        tree = repo / name
        if not tree.exists() or tree.read_text() != text:
            (target / Path(name).name).write_text(REFERENCE_HEADER + text)
            kept += 1
    (target / "manifest.md5").write_text("\n".join(manifest) + "\n")
    progress(f"wrote {REFERENCE}: {kept} of {len(names)} files kept, checksums of all")
    return True, f"LOCKSTEP REFERENCE WRITTEN: {kept} files differ from the tree"


def make_reference(repo, out):
    # Assemble release 1.4 from the kept files and the tree's others, each
    # checked against the release's checksum
    folder = out / "reference"
    if folder.exists():
        shutil.rmtree(folder)
    manifest_path = repo / REFERENCE / "manifest.md5"
    if not manifest_path.exists():
        raise CheckError(f"missing {manifest_path}")
    files = []
    kept = 0
    for line in manifest_path.read_text().splitlines():
        digest, name = line.split(None, 1)
        copy = repo / REFERENCE / Path(name).name
        if copy.exists():
            text = copy.read_text()
            if not text.startswith(REFERENCE_HEADER):
                raise CheckError(f"{copy} lacks its generated header")
            text = text[len(REFERENCE_HEADER):]
            kept += 1
        else:
            source = repo / name
            if not source.exists():
                raise CheckError(f"missing {source}")
            text = source.read_text()
        if md5(text) != digest:
            raise CheckError(f"{name} differs from release 1.4's and no kept copy holds the release's; "
                             f"run lockstep.py --write-reference where git holds {RELEASE_COMMIT}")
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        files.append(path)
    names = rename(folder, files)
    progress(f"release 1.4: {len(files)} files checked against their checksums, {kept} from {REFERENCE}, "
             f"{len(names)} modules and packages renamed {PREFIX}*")
    return files


def copy_candidate(source, folder):
    if folder.exists():
        shutil.rmtree(folder)
    design_path = source / "designs/hst_top.json"
    if not design_path.exists():
        raise CheckError(f"missing {design_path}")
    files = []
    for name in json.loads(design_path.read_text())["files"]:
        path = source / name
        if not path.exists():
            raise CheckError(f"missing {path}")
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
        files.append(target)
    return files


def plant_fault(files):
    # Move the fit's notice to the sequencer one step later, which delays
    # every frame start that waits for the last result by one cycle.
    fit = [path for path in files if path.name == "hst_fit.sv"]
    if not fit:
        raise CheckError("the candidate has no hst_fit.sv, so the planted fault can't be placed")
    text = fit[0].read_text()
    if text.count(NOTICE) != 1:
        raise CheckError("the candidate's hst_fit.sv has no single notice step, so the planted fault can't be placed")
    fit[0].write_text(text.replace(NOTICE, "STEP_FINISH - 5'd1 - 5'(lane)"))
    return "notice step one later"


def build(repo, reference, candidate, work):
    for path in SRAM_MODELS + [repo / CLOCK_GATE_MODEL, repo / BENCH]:
        if not path.exists():
            raise CheckError(f"missing {path}")
    work.mkdir(parents=True, exist_ok=True)
    objects = work / "obj"
    sources = SRAM_MODELS + [repo / CLOCK_GATE_MODEL] + reference + candidate + [repo / BENCH]
    arguments = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--assert", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
                 "--top-module", "lockstep_tb", "-Mdir", str(objects), "-o", "lockstep"]
    arguments += [str(path) for path in sources]

    # reuse a build of exactly these sources
    digest = hashlib.sha256(" ".join(arguments).encode())
    for path in sources:
        digest.update(path.read_bytes())
    stamp = work / "sources.sha256"
    binary = objects / "lockstep"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        progress(f"verilator build in {work} is up to date")
        return binary
    if objects.exists():
        shutil.rmtree(objects)
    stamp.unlink(missing_ok=True)
    started = time.time()
    progress(f"verilator build in {work} ...")
    command(arguments, "verilator build", log=work / "build.log", seconds=BUILD_SECONDS)
    stamp.write_text(digest.hexdigest())
    progress(f"verilator build done in {time.time() - started:.0f} s")
    return binary


def simulate(binary, work, run):
    name, plusargs = run
    log = work / f"{name}.log"
    started = time.time()
    try:
        result = subprocess.run([str(binary)] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=RUN_SECONDS)
        text = result.stdout.decode(errors="replace")
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") + f"\ntimed out after {RUN_SECONDS} s\n"
        code = -1
    log.write_text(text)
    seconds = time.time() - started
    verdict = read_run(name, text, code)
    verdict["seconds"] = seconds
    verdict["log"] = log
    progress(f"run {name}: {verdict['line']} ({seconds:.0f} s)")
    return verdict


def read_run(name, text, code):
    lines = text.splitlines()
    verdict = {"name": name, "passed": False, "mismatches": [m for m in lines if m.startswith("MISMATCH ")],
               "figures": {}, "line": ""}
    for line in lines:
        for key, value in re.findall(r"(\w+) (-?[\d.]+)", line) if line.startswith("LOCKSTEP ") else []:
            verdict["figures"][key] = float(value)
    errors = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    ends = [line for line in lines if line.startswith(("LOCKSTEP PASS", "LOCKSTEP FAIL"))]
    if errors:
        verdict["line"] = f"simulator error: {errors[0]}"
    elif not ends:
        verdict["line"] = f"no verdict line (exit code {code})"
    elif code != 0:
        verdict["line"] = f"{ends[-1]} with exit code {code}"
    else:
        verdict["line"] = ends[-1]
        verdict["passed"] = ends[-1].startswith("LOCKSTEP PASS")
    return verdict


def mismatch_lines(verdict):
    signals = [line for line in verdict["mismatches"] if line.startswith("MISMATCH cycle")]
    state = [line for line in verdict["mismatches"] if line.startswith("MISMATCH state")]
    stimulus = [line for line in verdict["mismatches"] if line.startswith("MISMATCH stimulus")]
    return ["  " + line for line in signals + state + stimulus[-10:]]


def describe(verdict):
    f = verdict["figures"]
    return (f"{verdict['name']}: {int(f.get('cycles', 0))} core cycles and {int(f.get('pclk', 0))} pclk cycles "
            f"compared, {int(f.get('frames', 0))} frames, {int(f.get('words', 0))} words, "
            f"lag {int(f.get('lag_min', 0))} to {int(f.get('lag_max', 0))} cycles over the "
            f"{int(f.get('words_clean', 0))} words before any mismatch, "
            f"{int(f.get('run_clears', 0))} RUN clears ({int(f.get('run_clears_near', 0))} within 2 cycles "
            f"of a frame boundary), writes executed in acquisition {int(f.get('writes_in_acquisition', 0))}, "
            f"readout {int(f.get('writes_in_readout', 0))} and fits {int(f.get('writes_in_fits', 0))}, "
            f"{int(f.get('saturated_words', 0))} saturated words, "
            f"{int(f.get('status_reads', 0))} STATUS reads ({int(f.get('status_reads_at_start', 0))} in a "
            f"release 1.4 frame-start cycle, {int(f.get('busy_answers', 0))} answers compared with BUSY set), "
            f"{int(f.get('status_writes_at_start', 0))} STATUS writes in a frame-start cycle: {verdict['line']}")


def same_as_reference(out, candidate):
    for path in candidate:
        reference = out / "reference" / path.relative_to(out / "candidate")
        if not reference.exists() or reference.read_text().replace(PREFIX, "") != path.read_text():
            return False
    return True


def compare(options, repo, out):
    reference = make_reference(repo, out)
    candidate = copy_candidate(Path(options.candidate).resolve(), out / "candidate")
    if same_as_reference(out, candidate):
        progress("note: the candidate's RTL is the same as release 1.4's")
    binary = build(repo, reference, candidate, out / "compare")
    names = options.runs.split(",") if options.runs else [run[0] for run in RUNS]
    unknown = [name for name in names if name not in [run[0] for run in RUNS]]
    if unknown:
        raise CheckError(f"no run named {', '.join(unknown)}")
    runs = [run for run in RUNS if run[0] in names]
    progress(f"{len(runs)} runs, {THREADS} at a time ...")
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        verdicts = list(pool.map(lambda run: simulate(binary, out / "compare", run), runs))
    lines = [describe(verdict) for verdict in verdicts]
    for verdict in verdicts:
        if verdict["mismatches"]:
            lines.append(f"first mismatch of each signal in {verdict['name']} (log {verdict['log']}):")
            lines += mismatch_lines(verdict)
    total = {key: sum(int(v["figures"].get(key, 0)) for v in verdicts)
             for key in ("cycles", "pclk", "words", "status_reads_at_start")}
    lag = max((int(v["figures"].get("lag_max", 0)) for v in verdicts), default=0)
    listed = [v["name"] for v in verdicts if not v["passed"] and v["name"] in LISTED_MISSES]
    failed = [v["name"] for v in verdicts if not v["passed"] and v["name"] not in LISTED_MISSES]
    for name in listed:
        lines.append(f"listed miss {name}: {LISTED_MISSES[name]}")
    summary = (f"{len(verdicts)} runs, {total['cycles']} core cycles and {total['pclk']} pclk cycles compared, "
               f"{total['words']} result words compared, {total['status_reads_at_start']} STATUS reads expected "
               f"with BUSY set in a frame-start cycle, largest lag {lag} cycles, {len(listed)} listed misses")
    verdict = f"LOCKSTEP PASS: {summary}" if not failed else \
        f"LOCKSTEP FAIL: {', '.join(failed)} of {summary}"
    lines.append(verdict)
    (out / "lockstep.rpt").write_text("\n".join(lines) + "\n")
    for line in lines[:-1]:
        print(line, flush=True)
    return not failed, verdict


def self_test(options, repo, out):
    reference = make_reference(repo, out)
    clean = copy_candidate(Path(options.candidate).resolve(), out / "candidate")
    candidate = copy_candidate(Path(options.candidate).resolve(), out / "fault")
    fault = plant_fault(candidate)
    progress(f"planted fault in the candidate's copy: {fault}")

    # The same run must pass on the candidate as it is, or a mismatch could
    # not be put down to the planted fault.
    (out / "self_test").mkdir(parents=True, exist_ok=True)
    control = simulate(build(repo, reference, clean, out / "compare"), out / "self_test",
                       (FAULT_RUN[0] + "-control", FAULT_RUN[1]))
    if not control["passed"]:
        raise CheckError(f"the self-test's run fails on the candidate without the planted fault "
                         f"({control['line']}, log {control['log']})")
    verdict = simulate(build(repo, reference, candidate, out / "self_test"), out / "self_test", FAULT_RUN)
    found = [re.match(r"MISMATCH cycle (\d+) pclk \d+ (.+?): (.*)", line) for line in verdict["mismatches"]]
    found = [match for match in found if match]
    first = found[0].group(2) if found else None
    gate = [match for match in found if match.group(2) in ACQUISITION]
    caught = (not verdict["passed"] and verdict["line"].startswith("LOCKSTEP FAIL") and first in FAULT_FIRST
              and bool(gate))
    lines = [describe(verdict)] + mismatch_lines(verdict)
    if caught:
        lines.append(f"LOCKSTEP SELF-TEST PASS: {fault} caught as {gate[0].group(2)} in cycle {gate[0].group(1)} "
                     f"({gate[0].group(3)}), first mismatch {first}")
    else:
        lines.append(f"LOCKSTEP SELF-TEST FAIL: {fault} not caught as an acquisition-port mismatch "
                     f"(first mismatch {first}, run {verdict['line']})")
    (out / "self_test.rpt").write_text("\n".join(lines) + "\n")
    for line in lines[:-1]:
        print(line, flush=True)
    return caught, lines[-1]


def main():
    parser = argparse.ArgumentParser(description="Compare the working tree's hst_top with release 1.4 in lockstep")
    parser.add_argument("--out", default="build/lockstep", help="folder for generated RTL, builds and logs")
    parser.add_argument("--candidate", default=".", help="checkout whose rtl/ is compared, the working tree by default")
    parser.add_argument("--runs", default="", help="comma-separated run names, all by default")
    parser.add_argument("--write-reference", action="store_true",
                        help="keep release 1.4's files that differ from the tree, from the release's commit")
    parser.add_argument("--self-test", action="store_true",
                        help="compare a copy with a planted fault and pass only if it is caught")
    options = parser.parse_args()
    repo = Path(".").resolve()
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set, so the SRAM model can't be found")
        if options.write_reference:
            passed, verdict = write_reference(repo, out)
        elif options.self_test:
            passed, verdict = self_test(options, repo, out)
        else:
            passed, verdict = compare(options, repo, out)
    except CheckError as error:
        name = "LOCKSTEP SELF-TEST FAIL" if options.self_test else "LOCKSTEP FAIL"
        passed, verdict = False, f"{name}: {error}"
    except Exception as error:
        name = "LOCKSTEP SELF-TEST FAIL" if options.self_test else "LOCKSTEP FAIL"
        passed, verdict = False, f"{name}: the script stopped on {type(error).__name__}: {error}"
    progress(f"finished in {time.time() - started:.0f} s")
    print(verdict, flush=True)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
