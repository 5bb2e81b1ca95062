# Hand-off view check

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder with one folder of views a level")
parser.add_argument("--out", required=True)
parser.add_argument("--levels", nargs="+", default=["hst_slice", "hst_top"])
parser.add_argument("--corners", nargs="+",
                    default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"])
parser.add_argument("--grade", action="append", required=True, metavar="NAME=PERIOD",
                    help="grade whose view SDC files <level>_<NAME>_<mode>_<corner>.sdc are checked, and its "
                         "core period in ns, given to every reading of a sign-off SDC as CORE_PERIOD_NS; an "
                         "empty NAME checks views named <level>_<mode>_<corner>.sdc")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--tolerance", type=float, default=0.010,
                    help="largest difference in ns between a port's figure on the Liberty view and on the "
                         "netlist, both read under the conditions the view was written in")
parser.add_argument("--sdc-tolerance", type=float, default=0.001,
                    help="largest difference in ns between a port's or a port group's worst slack under the "
                         "view SDC and under the sign-off SDC")
parser.add_argument("--constraints", default="constraints", help="folder of the sign-off SDC files")
parser.add_argument("--build", help="folder of the levels' layouts, which the reference fault is written from")
parser.add_argument("--folder", action="append", default=[], metavar="LEVEL=NAME",
                    help="folder under --views that holds a level's views, when it is not named for the level")
parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=PATH",
                    help="folder of a level's layout for the reference fault, in place of the level's folder "
                         "under --build")
parser.add_argument("--slice", help="folder of the slice's LEF and Liberty views that the top's sessions read, "
                                    "in place of the slice's views folder")
parser.add_argument("--fault", choices=["corner", "lines", "reference"],
                    help="plant a bad view in the first level: its slow Liberty view as the fast one, a "
                         "LEF whose Metal5 cover closes the chip lines, or a functional view SDC of the first "
                         "grade whose reference pin is 0.2 ns later than the mean clock arrival")
args = parser.parse_args()

GRADES = {}
for pair in args.grade:
    name, _, period = pair.partition("=")
    if name in GRADES:
        parser.error(f"--grade {pair}: the grade is given twice")
    try:
        GRADES[name] = float(period)
    except ValueError:
        parser.error(f"--grade {pair}: no period in ns")
    if GRADES[name] <= 0:
        parser.error(f"--grade {pair}: the period must be positive")

MODES = ["func", "shift", "capture"]
# The view SDC is timed against the sign-off SDC at these corners
SDC_CORNERS = [corner for corner in args.corners if corner in ("slow_1p08V_125C", "fast_1p32V_m40C")]
HELPER_WORDS = ("sdc.tcl", "at_mean_arrival", "mean_clock_arrival")
# Clock whose period is the grade's in the functional mode
CORE_CLOCK = "clk_core"
SAMPLE_PORTS = {"hst_slice": ["ro_valid", "ro_data0[0]", "st_ready", "scan_out[0]"],
                "hst_top": ["res_valid", "res_data[0]", "apb_prdata[0]", "tdc_gate", "scan_out[10]"]}

FOLDERS = dict(pair.split("=", 1) for pair in args.folder)
LAYOUTS = dict(pair.split("=", 1) for pair in args.layout)


def folder(level):
    return FOLDERS.get(level, level)


def layout_folder(level):
    return LAYOUTS[level] if level in LAYOUTS else os.path.join(args.build, level)


os.makedirs(args.out, exist_ok=True)
lines = []
failures = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def fail(text):
    failures.append(text)
    say(f"  fail: {text}")


def corner_view(corner):
    return corner.split("_")[0]


def period_text(grade):
    return f"{GRADES[grade]:g}"


def grade_text(grade):
    return f"{grade} ({period_text(grade)} ns)" if grade else f"{period_text(grade)} ns"


def label_of(*parts):
    """Parts of a label, an unnamed grade left out."""
    return " ".join(part for part in parts if part)


def environment(period=None, **values):
    """The session's environment: CORE_PERIOD_NS only where given, never inherited."""
    result = dict(os.environ, **values)
    result.pop("CORE_PERIOD_NS", None)
    if period is not None:
        result["CORE_PERIOD_NS"] = period
    return result


def view_sdc_name(level, grade, mode, corner):
    return "_".join(part for part in (level, grade, mode, corner) if part) + ".sdc"


# Plant the fault in a copy of the views: links to every file, one replaced
views = args.views
if args.fault:
    views = os.path.join(args.out, "views")
    shutil.rmtree(views, ignore_errors=True)
    for level in args.levels:
        os.makedirs(os.path.join(views, folder(level)))
        for name in os.listdir(os.path.join(args.views, folder(level))):
            source = os.path.join(args.views, folder(level), name)
            if os.path.isfile(source):
                os.symlink(os.path.abspath(source), os.path.join(views, folder(level), name))
    level = args.levels[0]
    if args.fault == "corner":
        target = os.path.join(views, folder(level), f"{level}_fast.lib")
        os.remove(target)
        shutil.copy(os.path.join(args.views, folder(level), f"{level}_slow.lib"), target)
        say(f"planted: {target} holds the slow view")
    elif args.fault == "reference":
        corner = SDC_CORNERS[0]
        grade = next(iter(GRADES))
        target = os.path.join(views, folder(level), view_sdc_name(level, grade, "func", corner))
        os.remove(target)
        planting = environment(period_text(grade), LEVEL=level, CORNER=corner, OFFSET="0.2",
                               SDC=os.path.join(args.constraints, f"{level}_func.sdc"),
                               DB=os.path.join(layout_folder(level), "final.odb"),
                               SPEF=os.path.join(layout_folder(level), f"final_{corner}.spef"),
                               SLICE_DIR=layout_folder("hst_slice"), VIEW_SDC=target)
        with open(os.path.join(args.out, "planted_sdc.log"), "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     "scripts/view_constraints.tcl"],
                                    env=planting, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            fail(f"the planted view SDC {target} was not written, see {os.path.join(args.out, 'planted_sdc.log')}")
        say(f"planted: {target} refers to the register nearest 0.2 ns after the mean clock arrival")
    else:
        target = os.path.join(views, folder(level), f"{level}.lef")
        os.remove(target)
        with open(os.path.join(args.views, folder(level), f"{level}.lef")) as source:
            text = source.read()
        size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
        text = text.replace("  OBS\n", f"  OBS\n    LAYER Metal5 ;\n     RECT 0 0 {size.group(1)} {size.group(2)} ;\n", 1)
        with open(target, "w") as planted:
            planted.write(text)
        say(f"planted: {target} covers Metal5 whole")


slice_views = args.slice or os.path.join(views, "hst_slice")


def view_sdc(level, grade, mode, corner):
    return os.path.join(views, folder(level), view_sdc_name(level, grade, mode, corner))


def session(job):
    """Run one OpenROAD session on the views and return its figures, or None. It reads a view SDC, which
    holds its grade's period, so it gets no CORE_PERIOD_NS."""
    level, grade, corner, reading, ports, mode = job
    name = "_".join(part for part in (level, grade, corner, reading, ports, mode) if part)
    figures_path = os.path.join(args.out, f"{name}.txt")
    log_path = os.path.join(args.out, f"{name}.log")
    values = environment(LEVEL=level, VIEW_DIR=os.path.join(views, folder(level)), CORNER=corner,
                         READING=reading, PORTS=ports, VIEW_SDC=view_sdc(level, grade, mode, corner),
                         FIGURES=figures_path, SLICE_DIR=slice_views)
    if os.path.exists(figures_path):
        os.remove(figures_path)
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 "flow/views_check.tcl"], env=values, stdout=log, stderr=subprocess.STDOUT)
    say(f"  read {label_of(level, grade, corner, reading)}, {ports} ports, {mode}: exit {result.returncode}, "
        f"{time.time() - started:.0f} s")
    if result.returncode != 0 or not os.path.isfile(figures_path):
        with open(log_path) as log:
            errors = [line.strip() for line in log if re.search(r"error", line, re.I)]
        fail(f"{name} failed: {errors[-1] if errors else 'no figures, see ' + log_path}")
        return None
    figures = {"in": {}, "out": {}, "supply": {}}
    with open(figures_path) as text:
        for words in (line.split() for line in text):
            if not words:
                continue
            if words[0] in ("in", "out"):
                figures[words[0]][(words[1], words[2])] = [None if word == "none" else float(word)
                                                           for word in words[3:]]
            elif words[0] == "supply":
                figures["supply"][words[1]] = (words[2], words[3:])
            elif words[0] in ("untimed", "setup_warning"):
                figures.setdefault(words[0], []).append(" ".join(words[1:]))
            else:
                figures[words[0]] = words[1:]
    return figures


def sdc_session(job):
    """Time the view netlist under a view SDC, or under the sign-off SDC at the grade's period; return its
    port slacks, or None."""
    level, grade, corner, reading, mode = job
    name = "_".join(part for part in (level, grade, corner, reading, mode, "sdc") if part)
    figures_path = os.path.join(args.out, f"{name}.txt")
    log_path = os.path.join(args.out, f"{name}.log")
    sdc = view_sdc(level, grade, mode, corner) if reading == "view" else \
        os.path.join(args.constraints, f"{level}_{mode}.sdc")
    values = environment(period_text(grade) if reading == "signoff" else None,
                         LEVEL=level, VIEW_DIR=os.path.join(views, folder(level)), CORNER=corner,
                         READING=reading, SDC=sdc, FIGURES=figures_path, SLICE_DIR=slice_views)
    if os.path.exists(figures_path):
        os.remove(figures_path)
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 "scripts/view_sdc_check.tcl"], env=values, stdout=log, stderr=subprocess.STDOUT)
    say(f"  read {label_of(level, grade, corner, mode)} under the {'view' if reading == 'view' else 'sign-off'} SDC"
        f"{'' if reading == 'view' else ' at ' + period_text(grade) + ' ns'}: "
        f"exit {result.returncode}, {time.time() - started:.0f} s")
    figures = {"sdc": sdc, "delay": [], "port": {}, "mean": {}, "chosen": {}, "clock": {}}
    if result.returncode == 0 and os.path.isfile(figures_path):
        with open(figures_path) as text:
            for words in (line.split() for line in text):
                if not words:
                    continue
                if words[0] == "delay":
                    figures["delay"].append((int(words[1]), words[2:]))
                elif words[0] == "port":
                    figures["port"][words[1]] = [None if word == "none" else float(word) for word in words[3:5]]
                elif words[0] == "all":
                    figures["all"] = [None if word == "none" else float(word) for word in words[1:3]]
                elif words[0] in ("mean", "chosen"):
                    figures[words[0]][words[1]] = words[2]
                elif words[0] == "clock":
                    figures["clock"][words[1]] = None if words[2] == "none" else float(words[2])
                elif words[0] == "helper":
                    figures["helper"] = " ".join(words[1:])
    if "helper" not in figures:
        with open(log_path) as log:
            errors = [line.strip() for line in log if re.search(r"error", line, re.I)]
        fail(f"{name} failed: {errors[-1] if errors else 'no figures, see ' + log_path}")
        return None
    return figures


def section_labels(path):
    """The heading of the SDC section that holds each line: the first line of its paragraph."""
    labels = {}
    label = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped:
                label = None
                continue
            if label is None:
                label = stripped.lstrip("#").strip() if stripped.startswith("#") else f"line {number}"
            labels[number] = label
    return labels


def helper_lines(path):
    """Lines of a view SDC that still need the sign-off helper."""
    with open(path) as text:
        return [(number, line.strip()) for number, line in enumerate(text, 1)
                if any(word in line for word in HELPER_WORDS)]


def environment_lines(path):
    """Commands of a view SDC that read the environment, such as CORE_PERIOD_NS."""
    with open(path) as text:
        return [(number, line.strip()) for number, line in enumerate(text, 1)
                if not line.lstrip().startswith("#") and re.search(r"\benv\(", line)]


def slack_text(value):
    return "none" if value is None else f"{value:+.4f}"


def compare_sdc(level, grade, mode, corner, view, signoff):
    """Port group by port group, worst setup and hold slack under the view SDC against the sign-off SDC;
    return how many of the group figures agree, and of how many."""
    label = label_of(level, grade, mode, corner)
    agreed = compared = 0

    # Clocks and their periods, the core clock's at the grade's in the functional mode
    say("    clocks: " + ", ".join(f"{clock} {'none' if period is None else f'{period:.3f}'} ns"
                                  for clock, period in sorted(view["clock"].items())) + " under the view SDC")
    if view["clock"] != signoff["clock"]:
        fail(f"{label}: the view SDC's clocks {sorted(view['clock'].items())} differ from the sign-off SDC's "
             f"{sorted(signoff['clock'].items())}")
    if mode == "func":
        for reading, figures in (("view", view), ("sign-off", signoff)):
            period = figures["clock"].get(CORE_CLOCK)
            if period is None or abs(period - GRADES[grade]) > 0.0005:
                fail(f"{label}: {CORE_CLOCK} has a period of {period} ns under the {reading} SDC, "
                     f"not the grade's {period_text(grade)} ns")

    if view["helper"] != "absent":
        fail(f"{label}: the session that read the view SDC had the sign-off helper ({view['helper']})")
    if signoff["helper"] == "absent":
        fail(f"{label}: the session that read the sign-off SDC never loaded its helper")
    references = re.findall(r"-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]", open(view["sdc"]).read())
    for clock, pin in sorted(set(references)):
        chosen = signoff["chosen"].get(clock, "none")
        say(f"    {clock}: view refers to {pin}, the helper to {chosen}, "
            f"mean arrival {signoff['mean'].get(clock, 'none')} ns")
    if set(view["port"]) != set(signoff["port"]):
        fail(f"{label}: the two readings time different ports: "
             f"{' '.join(sorted(set(view['port']) ^ set(signoff['port'])))}")
        return agreed, compared

    # Each port in the group of its first delay, groups in the SDC's order
    sections = section_labels(view["sdc"])
    groups = {}
    for line, ports in view["delay"]:
        for port in ports:
            if port in view["port"] and not any(port in members for members in groups.values()):
                groups.setdefault(sections.get(line, f"line {line}"), []).append(port)
    ungrouped = sorted(set(view["port"]) - {port for members in groups.values() for port in members})
    if ungrouped:
        groups["no port delay"] = ungrouped

    for group, members in groups.items():
        for column, check in ((0, "setup"), (1, "hold")):
            worst = []
            for figures in (view, signoff):
                values = [figures["port"][port][column] for port in members
                          if figures["port"][port][column] is not None]
                worst.append(min(values) if values else None)
            largest, where = 0.0, None
            for port in members:
                pair = [figures["port"][port][column] for figures in (view, signoff)]
                if (pair[0] is None) != (pair[1] is None):
                    fail(f"{label}: {port} {check} is timed under the "
                         f"{'sign-off' if pair[0] is None else 'view'} SDC only")
                elif pair[0] is not None and abs(pair[0] - pair[1]) >= abs(largest):
                    largest, where = pair[0] - pair[1], port
            if None in worst:
                difference = 0.0
                agree = worst[0] is None and worst[1] is None
            else:
                difference = worst[0] - worst[1]
                agree = abs(difference) <= args.sdc_tolerance
            agree = agree and abs(largest) <= args.sdc_tolerance
            compared += 1
            agreed += agree
            say(f"    {group[:36]:36s} {check:5s} worst {slack_text(worst[0])} against {slack_text(worst[1])} ns, "
                f"largest port difference {largest * 1000:+.1f} ps{' at ' + where if where else ''}: "
                f"{'pass' if agree else 'FAIL'}")
            if not agree:
                fail(f"{label}: {group} {check} slack differs by {difference * 1000:+.1f} ps between the view SDC "
                     f"and the sign-off SDC (worst {slack_text(worst[0])} against {slack_text(worst[1])} ns), "
                     f"{largest * 1000:+.1f} ps at {where}")
    for column, check in ((0, "setup"), (1, "hold")):
        pair = [figures["all"][column] for figures in (view, signoff)]
        if None in pair or abs(pair[0] - pair[1]) > args.sdc_tolerance:
            fail(f"{label}: worst {check} slack over all paths is {slack_text(pair[0])} under the view SDC "
                 f"and {slack_text(pair[1])} ns under the sign-off SDC")
    say(f"    all paths: setup {slack_text(view['all'][0])}, hold {slack_text(view['all'][1])} ns under the view SDC, "
        f"{slack_text(signoff['all'][0])}, {slack_text(signoff['all'][1])} ns under the sign-off SDC")
    return agreed, compared


def gds_check(level, width, height):
    """Open the stream and hold its top cell to the abstract's outline."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(os.path.join(views, folder(level), f"{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(f"{level}.gds has top cells {tops}, not {level}")
        return
    box = layout.top_cell().dbbox()
    say(f"  GDS top cell {level}, {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f})")
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        fail(f"{level}.gds reaches outside the abstract's {width} x {height} um")


def lef_cover(level, width):
    """Every Metal5 layer statement of the abstract's obstructions must give the chip lines' width as
    DESIGNRULEWIDTH, so that a router spaces from the cover as from narrow wires."""
    with open(os.path.join(views, folder(level), f"{level}.lef")) as text:
        obstructions = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text.read(), re.M | re.S)
    statements = [" ".join(found.split()) for block in obstructions
                  for found in re.findall(r"\bLAYER\s+Metal5\b[^;]*;", block)]
    wanted = f"LAYER Metal5 DESIGNRULEWIDTH {width} ;"
    without = [statement for statement in statements if statement != wanted]
    say(f"  LEF Metal5 cover in {len(statements)} layer statements, {len(statements) - len(without)} "
        f"with DESIGNRULEWIDTH {width}")
    if not statements:
        fail(f"{level}.lef has no Metal5 cover")
    for statement in sorted(set(without)):
        fail(f"{level}.lef: a Metal5 cover statement without DESIGNRULEWIDTH {width}: '{statement}'")


def bound_ports(level, grade):
    """Ports that a path exception of the functional SDC names, which a Liberty view can't carry."""
    with open(view_sdc(level, grade, "func", args.corners[0])) as text:
        found = re.findall(r"^set_max_delay .*-(?:from|to) \[get_ports \{?([^}\]]+)\}?\]", text.read(), re.M)
    return {port for group in found for port in group.split()}


def compare(level, grade, corner, liberty, netlist, strict):
    """Port by port, the Liberty view against the routed netlist under a grade's view SDC; return the
    largest differences."""
    context = label_of(level, grade, corner)
    excused = bound_ports(level, grade)
    worst = {}
    for kind in ("in", "out"):
        for key, values in netlist[kind].items():
            other = liberty[kind].get(key)
            if other is None:
                fail(f"{context}: {kind}put {key[0]} is a port of the netlist only")
                continue
            if (values[0] is None) != (other[0] is None):
                fail(f"{context}: {kind}put {key[0]} {key[1]} is timed on "
                     f"{'the netlist' if other[0] is None else 'the Liberty view'} only")
                continue
            if values[0] is None:
                continue
            difference = other[0] - values[0]
            label = (kind, key[1], key[0] in excused)
            if label not in worst or abs(difference) > abs(worst[label][1]):
                worst[label] = (key[0], difference)
        for key in sorted(set(liberty[kind]) - set(netlist[kind])):
            fail(f"{context}: {kind}put {key[0]} is a port of the Liberty view only")
    names = {("in", "max"): "input setup slack", ("in", "min"): "input hold slack",
             ("out", "max"): "output late arrival", ("out", "min"): "output early arrival"}
    for (kind, delay, bound), (port, difference) in sorted(worst.items()):
        name = names[(kind, delay)] + (", path exception" if bound else "")
        say(f"    {name:40s} largest difference {difference * 1000:+7.1f} ps at {port}")
        if strict and not bound and abs(difference) > args.tolerance:
            fail(f"{context}: {names[(kind, delay)]} at {port} differs by {difference * 1000:+.1f} ps "
                 f"between the Liberty view and the netlist")
    return worst


def worst_port(figures, kind, delay, column):
    values = [(values[column], port) for (port, side), values in figures[kind].items()
              if side == delay and values[column] is not None]
    return min(values) if values else (None, None)


# Check each level's views
table = []
samples = []
agreement = {grade: [0, 0] for grade in GRADES}
for level in args.levels:
    say(level if folder(level) == level else f"{level}, views in {os.path.join(views, folder(level))}")
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner_view(corner)}.lib" for corner in args.corners]
    names += [f"{level}_{corner}.spef" for corner in args.corners]
    names += [view_sdc_name(level, grade, mode, corner) for grade in GRADES for mode in MODES
              for corner in args.corners]
    missing = [name for name in names if not os.path.isfile(os.path.join(views, folder(level), name))
               or os.path.getsize(os.path.join(views, folder(level), name)) == 0]
    for name in missing:
        fail(f"missing or empty {os.path.join(views, folder(level), name)}")
    if missing:
        continue
    say(f"  {len(names)} files, SDC views at {', '.join(grade_text(grade) for grade in GRADES)}")

    # View SDCs that would still need the sign-off helper or the environment
    for grade in GRADES:
        for mode in MODES:
            for corner in args.corners:
                name = view_sdc_name(level, grade, mode, corner)
                for number, line in helper_lines(view_sdc(level, grade, mode, corner)):
                    fail(f"{name} line {number} still needs the sign-off helper: {line}")
                for number, line in environment_lines(view_sdc(level, grade, mode, corner)):
                    fail(f"{name} line {number} reads the environment: {line}")

    # One session for each grade, corner, reading and port condition, a few at a time
    jobs = [(level, grade, corner, reading, ports, "func") for grade in GRADES for corner in args.corners
            for reading in ("liberty", "netlist") for ports in ("ideal", "sdc")]
    jobs += [(level, grade, args.corners[0], "liberty", "sdc", mode) for grade in GRADES for mode in MODES[1:]]
    sdc_jobs = [(level, grade, corner, reading, mode) for grade in GRADES for mode in MODES
                for corner in SDC_CORNERS for reading in ("view", "signoff")]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(jobs, pool.map(session, jobs)))
        sdc_results = dict(zip(sdc_jobs, pool.map(sdc_session, sdc_jobs)))

    # Abstract: outline, supplies, chip lines and stream
    liberty = results[jobs[0]]
    if liberty is not None:
        width, height = (float(value) for value in liberty["size"])
        say(f"  LEF {width} x {height} um, {liberty['signal_pins'][0]} signal pins")
        supply_layer = liberty["supply_layer"][0]
        for supply in ("VDD", "VSS"):
            use, layers = liberty["supply"].get(supply, ("none", []))
            say(f"  LEF {supply} {use} on {', '.join(layers) or 'no layer'}")
            if supply_layer not in layers:
                fail(f"{level}.lef has no {supply} pin on {supply_layer}")
        count, lines_checked, gap, spacing = liberty["metal5_cover"]
        say(f"  LEF Metal5 cover {count} shapes, narrowest gap to a chip line {gap} um over {lines_checked} lines")
        if gap == "none" or float(gap) < float(spacing) - 0.0005:
            fail(f"{level}.lef: the Metal5 cover comes to {gap} um of a chip line's edge, less than {spacing}")
        lef_cover(level, liberty["line_width"][0])
        gds_check(level, width, height)

    # Port by port, first as the view was written, then with the SDC as given
    for grade in GRADES:
        for corner in args.corners:
            for ports, strict in (("ideal", True), ("sdc", False)):
                liberty = results[(level, grade, corner, "liberty", ports, "func")]
                netlist = results[(level, grade, corner, "netlist", ports, "func")]
                if liberty is None or netlist is None:
                    continue
                label = label_of(level, grade, corner)
                say(f"  {label_of(grade, corner)}, {'ideal ports, no derate' if ports == 'ideal' else 'SDC as given'}:")
                compare(level, grade, corner, liberty, netlist, strict)
                if ports != "sdc":
                    continue
                if netlist["unannotated"][0] != "0":
                    fail(f"{label}: {netlist['unannotated'][0]} loaded drivers without parasitics")
                for reading, figures in (("liberty", liberty), ("netlist", netlist)):
                    for warning in figures.get("setup_warning", []):
                        fail(f"{label} {reading}: {warning}")
                    for endpoint in figures.get("untimed", []):
                        if endpoint.split("/")[-1] in bound_ports(level, grade):
                            say(f"    untimed on the {reading} reading: {endpoint}, bound by a path exception")
                        else:
                            fail(f"{label} {reading}: untimed endpoint {endpoint}")
                    row = [level, grade, corner, reading]
                    row += [worst_port(figures, "in", "max", 0), worst_port(figures, "in", "min", 0),
                            worst_port(figures, "out", "max", 1), worst_port(figures, "out", "min", 1)]
                    table.append(row)
                say(f"    netlist over all paths: setup {netlist['setup_all'][0]} ns, "
                    f"hold {netlist['hold_all'][0]} ns")
                for port in SAMPLE_PORTS[level]:
                    for delay in ("max", "min"):
                        values = [figures["out"].get((port, delay), [None])[0] for figures in (liberty, netlist)]
                        samples.append((level, grade, corner, port, delay, *values))

    # The view SDC against the sign-off SDC, which counts the budgets from the
    # register nearest the mean clock arrival
    for grade in GRADES:
        for mode in MODES:
            for corner in SDC_CORNERS:
                view = sdc_results[(level, grade, corner, "view", mode)]
                signoff = sdc_results[(level, grade, corner, "signoff", mode)]
                if view is None or signoff is None:
                    continue
                say(f"  {label_of(grade, mode, corner)}, view SDC against the sign-off SDC at {period_text(grade)} ns:")
                agreed, compared = compare_sdc(level, grade, mode, corner, view, signoff)
                agreement[grade][0] += agreed
                agreement[grade][1] += compared


def cell(value):
    return "none" if value[0] is None else f"{value[0]:+.3f} {value[1]}"


say("")
say("Worst boundary slack (ns) and its port, SDC view as given")
for row in table:
    say(f"  {row[0]:9s} {row[1]:5s} {row[2]:15s} {row[3]:8s} in setup {cell(row[4])}, in hold {cell(row[5])}, "
        f"out setup {cell(row[6])}, out hold {cell(row[7])}")
say("Clock to output (ns), SDC view as given: Liberty view, netlist")
for level, grade, corner, port, delay, liberty_value, netlist_value in samples:
    if None in (liberty_value, netlist_value):
        say(f"  {level:9s} {grade:5s} {corner:15s} {port:14s} {delay} not timed")
    else:
        say(f"  {level:9s} {grade:5s} {corner:15s} {port:14s} {delay} {liberty_value:.3f} {netlist_value:.3f} "
            f"({(liberty_value - netlist_value) * 1000:+.0f} ps)")
say("View SDC against the sign-off SDC, worst setup and hold slack of each port group")
for grade, (agreed, compared) in agreement.items():
    say(f"  {grade_text(grade)}: {agreed} of {compared} figures agree within "
        f"{args.sdc_tolerance * 1000:g} ps")
    if not compared:
        fail(f"{grade_text(grade)}: no port group of a view SDC was compared with the sign-off SDC")

for failure in failures:
    say(f"FAIL {failure}")
say(f"PASS every view read, timed and matched to its netlist, SDC views at "
    f"{', '.join(grade_text(grade) for grade in GRADES)}"
    if not failures else f"{len(failures)} failures")
with open(os.path.join(args.out, "views_check.rpt"), "w") as report:
    report.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
