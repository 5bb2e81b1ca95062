#!/usr/bin/env python3
# Scan shift check

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_LIBERTY = KIT / "sg13g2_sram" / "lib" / f"{SRAM}_typ_1p20V_25C.lib"
CLOCK_GATE_MODEL = Path("tests/scan/sg13g2_slgcp_1.v")
BENCH = Path("tests/scan/scan_shift_tb.sv")
OUT = Path("build/own_sim")

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops,")

# Chains of each level: its own, and those that pass through a block
LEVEL_CHAINS = {"hst_slice": 2, "hst_top": 11}
COMPILE_SECONDS = 1800
RUN_SECONDS = 1800
MARGIN = 256
# Chains of one clock that share the shift time, and how far each may stray from their mean
BALANCED_CHAINS = {"hst_slice": range(2), "hst_top": range(10)}
BALANCE = 0.05


def progress(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", flush=True)


class CheckError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S))")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1", "tri"}


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
            break
        escaped, name, number, mark = match.groups()
        start = match.start(match.lastindex)
        if escaped:
            tokens.append(("name", escaped[1:], start, match.end()))
        elif name:
            tokens.append(("keyword" if name in KEYWORDS else "name", name, start, match.end()))
        elif number:
            tokens.append(("number", number, start, match.end()))
        else:
            tokens.append(("mark", mark, start, match.end()))
        position = match.end()
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise CheckError(f"unsized constant {text}")
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d.lower() * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ?" else d.lower() * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.modules = {}
        tokens = tokenize(self.text)
        position = 0
        while position < len(tokens):
            kind, value, _, _ = tokens[position]
            if (kind, value) != ("keyword", "module"):
                raise CheckError(f"{self.path}: expected a module at {value!r}")
            module = Module(self, tokens, position + 1)
            self.modules[module.name] = module
            position = module.end


class Module:
    def __init__(self, netlist, tokens, position):
        self.netlist = netlist
        self.tokens = tokens
        self.position = position
        self.name = self.take("name")
        self.widths = {}
        self.assigns = []
        self.instances = {}
        self.skip_to(";")
        while True:
            kind, value, _, _ = self.peek()
            if (kind, value) == ("keyword", "endmodule"):
                self.position += 1
                break
            if kind == "keyword" and value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif (kind, value) == ("keyword", "assign"):
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                raise CheckError(f"{netlist.path}: unparsed statement at {value!r} in {self.name}")
        self.end = self.position

    def peek(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.netlist.path}: unexpected end in {self.name}")
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise CheckError(f"{self.netlist.path}: expected {value or kind}, found {token[1]!r} in {self.name}")
        self.position += 1
        return token[1]

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("mark", "[")
        high = int(self.take("number"))
        if self.peek()[1] == ":":
            self.take("mark", ":")
            low = int(self.take("number"))
        else:
            low = high
        self.take("mark", "]")
        return high, low

    def declaration(self):
        self.take()
        bits = self.range()
        while True:
            name = self.take("name")
            self.widths[name] = bits
            if self.take("mark") == ";":
                break

    # Read an expression as bits, most significant first
    def expression(self):
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take("mark") == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take("name")
        bits = self.range()
        if bits is None:
            bits = self.widths.get(name)
            if bits is None:
                return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def assignment(self):
        self.take("keyword", "assign")
        left = self.expression()
        self.take("mark", "=")
        right = self.expression()
        self.take("mark", ";")
        if len(left) != len(right):
            raise CheckError(f"{self.netlist.path}: assign of unequal widths in {self.name}")
        self.assigns += zip(left, right)

    def instance(self):
        cell = self.take("name")
        name = self.take("name")
        self.take("mark", "(")
        pins = {}
        spans = {}
        while self.peek()[1] != ")":
            self.take("mark", ".")
            pin = self.take("name")
            self.take("mark", "(")
            start = self.peek()[2]
            if self.peek()[1] == ")":
                pins[pin] = []
            else:
                pins[pin] = self.expression()
            spans[pin] = (start, self.peek()[2])
            self.take("mark", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        self.instances[name] = (cell, pins, spans)

    # Join assigned nets, list the pins of each
    def connectivity(self):
        parent = {}

        def root(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in self.assigns:
            a, b = root(left), root(right)
            if a != b:
                if b.startswith("1'b"):
                    a, b = b, a
                parent[b] = a
        loads = {}
        for name, (cell, pins, _) in self.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    loads.setdefault(root(bit), []).append((name, label))
        return root, loads


# Chain tracing

def trace_chains(module, chain_count, blocks):
    root, loads = module.connectivity()
    flops = {name for name, (cell, _, _) in module.instances.items()
             if SCAN_FLOP.match(cell) and "SCD" in module.instances[name][1]}
    on_chain = set()
    chains = {}
    for index in range(chain_count):
        start = root(f"scan_in[{index}]")
        finish = root(f"scan_out[{index}]")
        net, inverted, length, members, first, last = start, False, 0, [], None, None
        problem = None
        for _ in range(len(flops) + len(module.instances) + 2):

            # Follow buffers and inverters to the scan loads
            targets = []
            frontier = [(net, inverted)]
            seen = set()
            while frontier:
                here, polarity = frontier.pop()
                if here in seen:
                    continue
                seen.add(here)
                if here == finish:
                    targets.append(("port", None, None, polarity))
                for name, pin in loads.get(here, []):
                    cell, pins, _ = module.instances[name]
                    if pin == "SCD" and name in flops:
                        targets.append(("flop", name, None, polarity))
                    elif pin == "A" and BUFFER.match(cell) and pins.get("X"):
                        frontier.append((root(pins["X"][0]), polarity))
                    elif pin == "A" and INVERTER.match(cell) and pins.get("Y"):
                        frontier.append((root(pins["Y"][0]), not polarity))
                    elif cell in blocks and re.fullmatch(r"scan_in\[\d+\]", pin):
                        targets.append(("block", name, int(pin[8:-1]), polarity))
            if not targets:
                problem = f"after {length} flops the chain ends on no flop and no port"
                break
            if len(targets) > 1:
                what = ", ".join(f"{kind} {name or ''}".strip() for kind, name, _, _ in targets)
                problem = f"after {length} flops the chain forks to {what}"
                break
            kind, name, block_chain, inverted = targets[0]
            if kind == "port":
                break
            place = name if kind == "flop" else f"{name}/scan_in[{block_chain}]"
            if place in on_chain:
                problem = f"{place} lies on two chains or on a loop"
                break
            on_chain.add(place)
            members.append(name)
            first = first or name
            last = name
            cell, pins, _ = module.instances[name]
            if kind == "flop":
                length += 1
                net = root(pins["Q"][0]) if pins.get("Q") else None
            else:
                block_length, block_inverted = blocks[cell][block_chain]
                length += block_length
                inverted ^= block_inverted
                bits = pins.get("scan_out") or []
                net = root(bits[len(bits) - 1 - block_chain]) if len(bits) > block_chain else None
            if net is None:
                problem = f"{name} has no shift output"
                break
        chains[index] = {"length": length, "inverted": inverted, "members": members,
                         "first": first, "last": last, "problem": problem}
    off_chain = sorted(flops - on_chain)
    return chains, off_chain


def first_stage_patterns(level):
    path = Path(f"flow/config/{level}.tcl")
    if not path.exists():
        raise CheckError(f"missing {path}")
    match = re.search(r"^set synchronizer_first_stages \{(.*)\}", path.read_text(), re.M)
    patterns = match.group(1).split() if match else []
    return patterns + ["*.meta$*"]


def stitch_counts(folder):
    path = Path(folder) / "stitch.rpt"
    if not path.exists():
        raise CheckError(f"missing {path}")
    counts = {}
    for line in path.read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            counts[int(match.group(1))] = int(match.group(3))
    return counts


# Tools and cell models

def run(command, log, seconds, what):
    progress(f"{what}: {' '.join(str(part) for part in command[:3])} ...")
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


def write_models(folder):
    for path in (CELL_LIBERTY, SRAM_LIBERTY, CLOCK_GATE_MODEL, BENCH):
        if not path.exists():
            raise CheckError(f"missing {path}")
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "cells.v"
    sram = folder / "sram.v"

    # Take functional models from the Liberty; the clock gates have no
    # function there, so they come from the bench folder instead.
    run(["yosys", "-q", "-l", str(folder / "models.log"), "-p",
         f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}; "
         f"design -reset; read_liberty -lib {SRAM_LIBERTY}; write_verilog -noattr -blackboxes {sram}"],
        folder / "models.log.run", 300, "cell models")
    text = cells.read_text()
    if re.search(r"^module sg13g2_slgcp_1\b", text, re.M):
        raise CheckError("the Liberty now has a clock gate function; drop the bench model")
    return [cells, sram, CLOCK_GATE_MODEL]


# Faults for the self-test

def plant_fault(netlist, module, chain, kind, target):
    members = [name for name in chain["members"] if name in module.instances
               and SCAN_FLOP.match(module.instances[name][0])]
    if len(members) < 4:
        raise CheckError("the chain for the planted fault is too short")
    victim = members[len(members) // 2]
    before = members[len(members) // 2 - 1]
    _, _, spans = module.instances[victim]
    start, end = spans["SCD"]
    if kind == "open":
        replacement = ""
        note = f"shift input of {victim} left open"
    elif kind == "drop":
        # Close the chain around the victim, so that the chain is one flop
        # short with no fork and no open end, as an ECO that unlinks a flop
        after = members[len(members) // 2 + 1]
        after_start, after_end = module.instances[after][2]["SCD"]
        text = netlist.text
        edits = [(start, end, "1'b0"), (after_start, after_end, text[start:end])]
        for edit_start, edit_end, replacement in sorted(edits, reverse=True):
            text = text[:edit_start] + replacement + text[edit_end:]
        target.write_text(text)
        return f"{victim} taken off the chain, its shift input tied low and {after} given it instead"
    else:
        before_start, before_end = module.instances[before][2]["SCD"]
        replacement = netlist.text[before_start:before_end]
        note = f"shift input of {victim} moved to the shift input of {before}"
    target.write_text(netlist.text[:start] + replacement + netlist.text[end:])
    return note


# Simulation

def simulate(simulator, work, sources, level, chain_count, cycles, seed):
    trace = work / "shift.trace"
    defines = [f"CHAINS={chain_count}", f"CYCLES={cycles}", f'TRACE="{trace}"']
    if level == "hst_top":
        defines.append("LEVEL_TOP")
    if simulator == "verilator":
        objects = work / "obj"
        if objects.exists():
            shutil.rmtree(objects)
        command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
                   "--Mdir", str(objects), "-o", "scan_shift", "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "-Wno-TIMESCALEMOD", "-O1"]
        command += [f"+define+{define}" for define in defines] + [str(path) for path in sources]
        run(command, work / "compile.log", COMPILE_SECONDS, "verilator build")
        run([str(objects / "scan_shift"), f"+seed={seed}", "+verilator+rand+reset+2",
             f"+verilator+seed+{seed}"], work / "run.log", RUN_SECONDS, "shift")
    else:
        image = work / "scan_shift.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb"]
        command += [f"-D{define}" for define in defines] + [str(path) for path in sources]
        run(command, work / "compile.log", COMPILE_SECONDS, "iverilog build")
        run(["vvp", "-n", str(image), f"+seed={seed}"], work / "run.log", RUN_SECONDS, "shift")
    if "scan shift bench:" not in (work / "run.log").read_text():
        raise CheckError(f"the bench ended early, see {work / 'run.log'}")
    lines = trace.read_text().split()
    if len(lines) != 2 * cycles:
        raise CheckError(f"{trace} holds {len(lines) // 2} cycles, expected {cycles}")
    inputs = [lines[2 * cycle] for cycle in range(cycles)]
    outputs = [lines[2 * cycle + 1] for cycle in range(cycles)]
    return inputs, outputs


def judge_shift(inputs, outputs, index, chain_count, expected, inverted):
    position = chain_count - 1 - index
    sent = [line[position] for line in inputs]
    seen = [line[position] for line in outputs]
    cycles = len(sent)
    flip = {"0": "1", "1": "0"}

    def shifted(delay):
        return [flip[bit] if inverted else bit for bit in sent[:cycles - delay]]

    unknown = [cycle for cycle in range(expected, cycles) if seen[cycle] not in "01"]
    reference = shifted(min(expected, cycles))
    mismatch = [cycle for cycle in range(expected, cycles) if seen[cycle] != reference[cycle - expected]]
    measured = None
    for delay in range(0, cycles - MARGIN // 2):
        if seen[delay:] == shifted(delay):
            measured = delay
            break
    return unknown, mismatch, measured


def judge_balance(lengths):
    mean = sum(lengths) / len(lengths)
    worst = max(abs(length - mean) / mean for length in lengths)
    return worst <= BALANCE, (f"chain balance: {min(lengths)} to {max(lengths)} flops on the clk_core chains, "
                              f"mean {mean:.1f}, at most {100 * worst:.1f}% from it, limit {100 * BALANCE:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", choices=sorted(LEVEL_CHAINS), required=True)
    parser.add_argument("--stage", choices=["place", "final"], default="place")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--self-test", choices=["open", "skip", "drop"],
                        help="plant a broken chain connection and pass only if the shift catches it")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--judge-lengths", metavar="N,N,...",
                        help="judge only the balance of the given chain lengths, and run nothing")
    parser.add_argument("--slice-dir", default="build/hst_slice", help="folder of the slice's netlists")
    parser.add_argument("--top-dir", default="build/hst_top", help="folder of the top's netlists")
    parser.add_argument("--base-dir",
                        help="folder of the top that this one is an ECO of: the stitch report there, with "
                             "the flops that are not in its netlist, gives each chain's length")
    parser.add_argument("--out", default=str(OUT), help="folder for the work folders and reports")
    options = parser.parse_args()
    if options.base_dir and options.level != "hst_top":
        parser.error("--base-dir applies to the top alone")

    # Judge given lengths alone
    if options.judge_lengths:
        passed, text = judge_balance([int(each) for each in options.judge_lengths.split(",")])
        print(f"{'pass' if passed else 'FAIL'} {text}", flush=True)
        sys.exit(0 if passed else 1)

    level = options.level
    chain_count = LEVEL_CHAINS[level]
    variant = f"{level}_{options.stage}_{options.simulator}" + (f"_{options.self_test}" if options.self_test else "")
    work = Path(options.out) / variant
    work.mkdir(parents=True, exist_ok=True)
    report_path = work / "scan_shift.rpt"
    lines = []
    failures = []

    def report(passed, text):
        line = f"{'pass' if passed else 'FAIL'} {text}"
        lines.append(line)
        print(line, flush=True)
        if not passed:
            failures.append(text)

    caught = False
    try:
        # Read the netlists and trace every chain
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set")
        slice_path = Path(options.slice_dir) / f"{options.stage}.v"
        top_path = Path(options.slice_dir if level == "hst_slice" else options.top_dir) / f"{options.stage}.v"
        for path in {slice_path, top_path}:
            if not path.exists():
                raise CheckError(f"missing {path}")
        progress(f"read {slice_path}")
        slice_netlist = Netlist(slice_path)
        if "hst_slice" not in slice_netlist.modules:
            raise CheckError(f"{slice_path} holds no module hst_slice")
        slice_chains, _ = trace_chains(slice_netlist.modules["hst_slice"], 2, {})
        netlist = slice_netlist
        if level == "hst_top":
            progress(f"read {top_path}")
            netlist = Netlist(top_path)
            if "hst_top" not in netlist.modules:
                raise CheckError(f"{top_path} holds no module hst_top")
        module = netlist.modules[level]
        blocks = {"hst_slice": {index: (chain["length"], chain["inverted"])
                                for index, chain in slice_chains.items()}}

        # Plant the fault in a copy of the netlist
        sources_netlists = [slice_path] if level == "hst_slice" else [top_path, slice_path]
        fault_chain = None
        if options.self_test:
            chains, _ = trace_chains(module, chain_count, blocks)
            fault_chain = chain_count - 1
            copy = work / f"{options.stage}_fault.v"
            note = plant_fault(netlist, module, chains[fault_chain], options.self_test, copy)
            progress(f"planted on chain {fault_chain}: {note}")
            lines.append(f"fault on chain {fault_chain}: {note}")
            netlist = Netlist(copy)
            module = netlist.modules[level]
            sources_netlists[0] = copy
            if level == "hst_slice":
                slice_chains, _ = trace_chains(module, 2, {})
                blocks = {"hst_slice": {index: (chain["length"], chain["inverted"])
                                        for index, chain in slice_chains.items()}}

        chains, off_chain = trace_chains(module, chain_count, blocks)
        progress(f"traced {chain_count} chains in {sources_netlists[0]}")

        # Compare the traced lengths with the stitching report
        own = stitch_counts(options.slice_dir if level == "hst_slice" else options.base_dir or options.top_dir)
        if level == "hst_top":
            through = stitch_counts(options.slice_dir)
            intended = {index: through[index % 2] + own.get(index, 0) for index in range(8)}
            intended.update({index: count for index, count in own.items() if index >= 8})
        else:
            intended = own

        # Add the flops that an ECO linked into each chain: those that the
        # base netlist does not hold
        added = {}
        if options.base_dir:
            base_path = Path(options.base_dir) / f"{options.stage}.v"
            if not base_path.exists():
                raise CheckError(f"missing {base_path}")
            progress(f"read {base_path}")
            base_netlist = Netlist(base_path)
            if "hst_top" not in base_netlist.modules:
                raise CheckError(f"{base_path} holds no module hst_top")
            base_cells = base_netlist.modules["hst_top"].instances
            for index in range(chain_count):
                added[index] = sum(1 for name in chains[index]["members"] if name not in base_cells)
                if index in intended:
                    intended[index] += added[index]
            lines.append(f"ECO flops on the chains: {sum(added.values())}, against {base_path} and "
                         f"{Path(options.base_dir) / 'stitch.rpt'}")

        def planned(index):
            if index not in added or index not in intended:
                return f"{intended.get(index)}"
            return f"{intended[index] - added[index]} + {added[index]} ECO flops"

        for index in range(chain_count):
            chain = chains[index]
            if chain["problem"]:
                report(False, f"chain {index} netlist: {chain['problem']}")
            elif intended.get(index) != chain["length"]:
                report(False, f"chain {index} netlist: {chain['length']} flops, stitch report {planned(index)}")
        patterns = first_stage_patterns(level)
        for index in range(chain_count):
            last = chains[index]["last"] or ""
            if any(fnmatch.fnmatchcase(last, pattern) for pattern in patterns):
                report(False, f"chain {index} ends on the synchronizer first stage {last}")
        passed, text = judge_balance([chains[index]["length"] for index in BALANCED_CHAINS[level]])
        report(passed, text)
        report(not off_chain, f"scan flops on no chain: {len(off_chain)}"
               + (f", first {off_chain[0]}" if off_chain else ""))

        # Shift through every chain
        expected = {index: intended.get(index, chains[index]["length"]) for index in range(chain_count)}
        cycles = max(expected.values()) + MARGIN
        sources = write_models(work / "models") + sources_netlists + [BENCH]
        inputs, outputs = simulate(options.simulator, work, sources, level, chain_count, cycles, options.seed)
        progress(f"judge {cycles} shift cycles")
        for index in range(chain_count):
            unknown, mismatch, measured = judge_shift(inputs, outputs, index, chain_count,
                                                      expected[index], chains[index]["inverted"])
            passed = not unknown and not mismatch and measured == expected[index]
            detail = (f"chain {index:<2} flops: stitch report {planned(index)}, "
                      f"netlist {chains[index]['length']}, shift {measured}")
            if unknown:
                detail += f", {len(unknown)} unknown bits from cycle {unknown[0]}"
            if mismatch:
                detail += f", {len(mismatch)} wrong bits from cycle {mismatch[0]}"
            if chains[index]["inverted"]:
                detail += ", inverting"
            report(passed, detail)
            if index == fault_chain and not passed:
                caught = True
    except CheckError as error:
        report(False, str(error))
        caught = False

    # Write the report and the verdict
    if options.self_test:
        verdict = ("self-test passed: the shift caught the planted fault" if caught and failures
                   else "self-test FAILED: the planted fault was not caught by the shift")
        lines.append(verdict)
        report_path.write_text("\n".join(lines) + "\n")
        progress(verdict)
        sys.exit(0 if caught else 1)
    if options.simulator == "verilator":
        lines.append("two-state simulation: flops power up at random, so an unknown shows as a wrong bit")
    lines.append(f"{level} {options.stage}: " + ("every chain shifts" if not failures
                                                  else f"{len(failures)} failures"))
    report_path.write_text("\n".join(lines) + "\n")
    progress(lines[-1] + f", report {report_path}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
