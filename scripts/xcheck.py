#!/usr/bin/env python3
# Four-state unknown-output check

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CLOCK_GATE_MODEL = Path("tests/scan/sg13g2_slgcp_1.v")
OUT = Path("build/own_sim")
COMPILE_SECONDS = 300
RUN_SECONDS = 900

LEVELS = {
    "hst_slice": {
        "bench": Path("tests/xcheck/xcheck_slice_tb.sv"),
        "top": "xcheck_slice_tb",
        "control": "st_ready, st_busy, ro_valid, scan_out",
        "forced": "st_busy",
        "data": "ro_zone, ro_index, ro_data0, ro_data1, ro_sat (known while ro_valid is high)",
    },
    "hst_top": {
        "bench": Path("tests/xcheck/xcheck_top_tb.sv"),
        "top": "xcheck_top_tb",
        "control": "tdc_gate, lt_phase, lt_strobe, res_valid, apb_pready, apb_pslverr, scan_out",
        "forced": "apb_pready",
        "data": "res_data (known while res_valid is high), apb_prdata (known when a read ends)",
    },
}

# Icarus 13 has no `inside` and no variable bit select of a variable element
# of a packed array, so the build folder gets copies of the RTL with both
# spelled out in plain operators of the same four-state meaning.
INSIDE = re.compile(r"([A-Za-z_][\w.]*(?:\[[^\]]*\])?)\s+inside\s*\{([^}]*)\}")
REWRITES = [("hst_fit.sv", "gains[zone][gain_index]", "(gains[zone] >> gain_index)")]


def progress(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", flush=True)


class CheckError(Exception):
    pass


def spell_inside(match):
    items = [item.strip() for item in match.group(2).split(",")]
    if any(not re.fullmatch(r"[\w']+", item) for item in items):
        raise CheckError(f"no plain spelling for: {match.group(0)}")
    return "(" + " || ".join(f"({match.group(1)} == {item})" for item in items) + ")"


def copy_rtl(files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in files:
        source = Path(name)
        if not source.exists():
            raise CheckError(f"missing {source}")
        text = INSIDE.sub(spell_inside, source.read_text())
        for file_name, old, new in REWRITES:
            if source.name == file_name:
                text = text.replace(old, new)
        target = folder / source.name
        target.write_text(text)
        copies.append(target)
    return copies


# The package gives the slice bench its tap count, the cell models come
# from the scan check
def netlist_sources(level, stage, work, options):
    sys.path.insert(0, "scripts")
    from scan_shift import CheckError as ModelError, write_models
    netlists = [Path(options.slice_dir) / f"{stage}.v"]
    if level == "hst_top":
        netlists.append(Path(options.top_dir) / f"{stage}.v")
    for path in netlists:
        if not path.exists():
            raise CheckError(f"missing {path}")
    try:
        cells, _, clock_gate = write_models(work / "models")
    except ModelError as error:
        raise CheckError(str(error))
    return [Path(options.source_dir) / "rtl/hst_pkg.sv", cells, clock_gate] + netlists


def run(command, log, seconds, what):
    progress(f"{what}: {' '.join(str(part) for part in command[:2])} ...")
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} timed out after {seconds} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{what}: no {command[0]} on PATH")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{what} failed with code {result.returncode}, see {log}:\n" + "\n".join(tail))
    progress(f"{what} done in {time.time() - started:.0f} s")
    return Path(log).read_text()


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--cycles", type=int, default=9000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--define", action="append", default=[],
                        help="bench define, such as DRAIN=0 for hits up to the cycle before a readout")
    parser.add_argument("--netlist", choices=["place", "final"],
                        help="run the bench on this netlist of the level instead of the RTL")
    parser.add_argument("--self-test", action="store_true",
                        help="force an unknown onto a control output and pass only if the check catches it")
    parser.add_argument("--source-dir", default=".",
                        help="folder that holds the design description, RTL and benches, such as a patched copy")
    parser.add_argument("--slice-dir", default="build/hst_slice", help="folder of the slice's netlists")
    parser.add_argument("--top-dir", default="build/hst_top", help="folder of the top's netlists")
    parser.add_argument("--out", default=str(OUT), help="folder for the work folders and reports")
    options = parser.parse_args()

    level = LEVELS[options.level]
    source = Path(options.source_dir)
    bench = source / level["bench"]
    clock_gate_model = source / CLOCK_GATE_MODEL
    work = Path(options.out) / (f"xcheck_{options.level}" + (f"_{options.netlist}" if options.netlist else "")
                                + "".join(f"_{define.replace('=', '-')}" for define in options.define)
                                + ("_fault" if options.self_test else ""))
    work.mkdir(parents=True, exist_ok=True)
    lines = [f"control outputs, never unknown: {level['control']}",
             f"data outputs, unknown only while not valid: {level['data']}"]
    failures = []
    caught = False
    try:
        # Gather the RTL, the kit's SRAM model and the bench
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set")
        design_path = source / f"designs/{options.level}.json"
        if not design_path.exists():
            raise CheckError(f"missing {design_path}")
        design = json.loads(design_path.read_text())
        if design.get("top") != options.level:
            raise CheckError(f"{design_path} names top {design.get('top')}")
        for path in SRAM_MODELS + [clock_gate_model, bench]:
            if not path.exists():
                raise CheckError(f"missing {path}")
        if options.netlist:
            sources = netlist_sources(options.level, options.netlist, work, options) + SRAM_MODELS + [bench]
        else:
            files = [source / name for name in design["files"]]
            sources = copy_rtl(files, work / "rtl") + SRAM_MODELS + [clock_gate_model, bench]

        # Build and run the bench
        image = work / "xcheck.vvp"
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DCYCLES={options.cycles}", "-o", str(image),
                   "-s", level["top"]]
        if options.self_test:
            command.append("-DXCHECK_FAULT")
        command += [f"-D{define}" for define in options.define]
        run(command + [str(path) for path in sources], work / "compile.log", COMPILE_SECONDS, "iverilog build")
        output = run(["vvp", "-n", str(image), f"+seed={options.seed}"], work / "run.log", RUN_SECONDS,
                     "simulation")

        # Read the verdict of the bench
        summary = [line for line in output.splitlines() if line.startswith("xcheck ")]
        if not any(line.startswith("xcheck done:") for line in summary):
            raise CheckError(f"the bench ended without its summary, see {work / 'run.log'}")
        lines += summary
        for line in summary:
            print(line)
        unknowns = [line for line in output.splitlines() if line.startswith("XCHECK FAIL")]
        assertions = [line for line in output.splitlines() if line.startswith(("ERROR", "FATAL"))]
        done = re.search(r"xcheck done: (\d+) unknown control or valid data samples(?:, (\d+) hung)?",
                         "\n".join(summary))
        if not done:
            raise CheckError(f"unreadable summary in {work / 'run.log'}")
        total = int(done.group(1)) + int(done.group(2) or 0)
        if total or unknowns:
            failures.append(f"{total} unknown or hung samples, the first {len(unknowns)} below")
        for line in unknowns:
            failures.append(line[len("XCHECK FAIL "):])
        if assertions:
            failures.append(f"{len(assertions)} assertion failures, first: {assertions[0]}")
        caught = options.self_test and not assertions and any(f" {level['forced']} = " in line
                                                              for line in unknowns)
    except CheckError as error:
        failures.append(str(error))
        caught = False

    # Write the report and the verdict
    for failure in failures:
        line = f"FAIL {failure}"
        lines.append(line)
        print(line, flush=True)
    if options.self_test:
        verdict = ("self-test passed: the check caught the forced unknown" if caught
                   else "self-test FAILED: the forced unknown was not caught")
    else:
        verdict = f"{options.level}: " + ("no unknown output after reset" if not failures else failures[0])
    lines.append(verdict)
    (work / "xcheck.rpt").write_text("\n".join(lines) + "\n")
    progress(f"{verdict}, report {work / 'xcheck.rpt'}")
    if options.self_test:
        sys.exit(0 if caught else 1)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
