# Chip lines in a level's layout

import argparse
import glob
import os
import re
import subprocess
import sys
import time
import tkinter

import klayout.db as kdb
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--out", required=True, help="folder for the copy, the rule run and the report")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--fault", choices=["wide", "touch"],
                    help="add a 0.5 um wide Metal5 bar inside the wide-metal spacing of a line (wide), "
                         "or a box abutting a line (touch)")
args = parser.parse_args()

METAL5 = 67
DRAWING = 0
# Metal5 purposes the check accounts for: drawing, pin and pin text
KNOWN_PURPOSES = {0: "drawing", 2: "pin", 25: "text"}
OUTLINE = kdb.LayerInfo(189, 4)
RULES = ["a", "b", "e", "f", "g", "i"]

report_lines = []
failures = []
started = time.time()


def say(text):
    report_lines.append(text)
    print(f"{time.strftime('%H:%M:%S')} {text}", flush=True)


def finish():
    for failure in failures:
        say(f"FAIL {failure}")
    if not failures:
        say("PASS no Metal5 rule violation with every chip line drawn")
    with open(report, "w") as channel:
        channel.write("\n".join(report_lines) + "\n")
    sys.exit(1 if failures else 0)


def stop(text):
    failures.append(text)
    finish()


# Name the run after the level and the fault
name = os.path.splitext(os.path.basename(args.gds))[0]
level_dir = os.path.basename(os.path.dirname(os.path.abspath(args.gds)))
run_name = f"{level_dir}_{args.fault}" if args.fault else level_dir
os.makedirs(args.out, exist_ok=True)
report = os.path.join(args.out, f"gds_lines_{run_name}.rpt")
say(f"layout            {args.gds}")
if args.fault:
    say(f"planted fault     {args.fault}")

# Line settings and the kit's rule deck
settings = tkinter.Tcl()
settings.eval(f"set env(FLOW_HOME) {{{os.environ['FLOW_HOME']}}}")
settings.eval(f"set env(PDK_ROOT) {{{os.environ['PDK_ROOT']}}}")
settings.eval("source flow/config/kit.tcl")
pitch_um = float(settings.eval("set line_pitch"))
width_um = float(settings.eval("set line_width"))
spacing_steps = [float(value) for value in settings.eval("set line_spacing").split()]
deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc")
run_drc = os.path.join(deck_dir, "run_drc.py")
for path in (args.gds, run_drc, os.path.join(deck_dir, "rule_decks/beol/5_17_metaln.drc")):
    if not os.path.isfile(path):
        stop(f"missing {path}")

# Read the level
layout = kdb.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"{len(tops)} top cells in {args.gds}")
top = tops[0]
dbu = layout.dbu
say(f"top cell          {top.name}, {layout.cells()} cells")

# Outline from the top cell's own boundary
outline_layer = layout.find_layer(OUTLINE)
if outline_layer is None or top.shapes(outline_layer).size() != 1:
    stop(f"no single {OUTLINE} outline in the top cell")
boundary = next(iter(top.shapes(outline_layer).each()))
if not boundary.is_box():
    stop("the outline is not a rectangle")
outline = boundary.bbox()
say(f"outline           {outline.to_dtype(dbu)} um")

# Account for every Metal5 purpose before the rest of the layout goes
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != METAL5:
        continue
    shapes = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shapes += 1
        iterator.next()
    counts[info.datatype] = shapes
for purpose, shapes in sorted(counts.items()):
    label = KNOWN_PURPOSES.get(purpose, "unknown")
    say(f"Metal5 {METAL5}/{purpose:<10} {shapes} shapes ({label})")
unknown = [purpose for purpose, shapes in counts.items() if shapes and purpose not in KNOWN_PURPOSES]
if unknown:
    stop(f"Metal5 shapes on purposes {unknown} that the check does not cover")
if not counts.get(DRAWING):
    stop("no Metal5 drawing shapes in the layout")

# Keep only Metal5 in the copy: the kit's metal table also runs on Metal2 to
# Metal4, whose shapes have no bearing on the lines and only cost time
for index in list(layout.layer_indexes()):
    if layout.get_info(index).layer != METAL5:
        layout.delete_layer(index)
metal5 = layout.find_layer(kdb.LayerInfo(METAL5, DRAWING))
real = kdb.Region(top.begin_shapes_rec(metal5))
real.merge()

# Draw a line on every reserved track across the outline
pitch = round(pitch_um / dbu)
half = round(width_um / dbu) // 2
lines = kdb.Region()
count = outline.height() // pitch + 1
for index in range(count):
    centre = outline.bottom + index * pitch
    lines.insert(kdb.Box(outline.left, centre - half, outline.right, centre + half))
say(f"lines             {count}, {width_um} um wide every {pitch_um} um from y {outline.bottom * dbu:.2f}")


def line_of(box):
    return round(((box.top + box.bottom) / 2 - outline.bottom) / pitch)


# Plant a shape by the middle line, a third of the way across. The wide bar
# stands between the narrow and the wide spacing, so only Mn.e can see it.
if args.fault:
    index = count // 2
    centre = outline.bottom + index * pitch
    left = outline.left + outline.width() // 3
    side = round(0.5 / dbu)
    if args.fault == "touch":
        box = kdb.Box(left, centre + half, left + side, centre + half + side)
    else:
        grid = round(0.005 / dbu)
        gap = round((spacing_steps[1] + spacing_steps[3]) / 2 / dbu / grid) * grid
        box = kdb.Box(left, centre + half + gap, left + 4 * side, centre + half + gap + side)
    top.shapes(metal5).insert(box)
    real.insert(box)
    real.merge()
    say(f"planted box       {box.to_dtype(dbu)} um by line {index}")

# A real shape touching or across a line merges with it, which no spacing
# rule can see, so every contact is counted here before the rules run
shorts = real.interacting(lines)
say(f"contacts          {shorts.count()} Metal5 shapes touching or crossing a line")
for polygon in list(shorts.each())[:50]:
    index = line_of(polygon.bbox())
    say(f"CONTACT {polygon.bbox().to_dtype(dbu)} um at line {index}")
if shorts.count():
    failures.append(f"{shorts.count()} Metal5 shapes touch or cross a chip line")

top.shapes(metal5).insert(lines)
copy = os.path.join(args.out, f"{run_name}_lines.gds")
layout.write(copy)
say(f"copy with lines   {copy}")

# Run the kit's metal table on the copy
run_dir = os.path.join(args.out, f"drc_{run_name}")
for stale in glob.glob(os.path.join(run_dir, "*")):
    os.remove(stale)
os.makedirs(run_dir, exist_ok=True)
command = [sys.executable, run_drc, f"--path={copy}", "--table=metaln", f"--topcell={top.name}",
           "--mp=1", f"--density_thr={args.threads}", f"--run_dir={run_dir}"]
say("rule run          " + " ".join(command[1:]))
rule_start = time.time()
result = subprocess.run(command, capture_output=True, text=True)
with open(os.path.join(run_dir, "run_drc.log"), "w") as channel:
    channel.write(result.stdout + result.stderr)
say(f"rule run time     {time.time() - rule_start:.0f} s, exit {result.returncode}")

# Read the rule log: every Metal5 rule must have run
logs = glob.glob(os.path.join(run_dir, "*_metaln.log"))
databases = glob.glob(os.path.join(run_dir, "*.lyrdb"))
if len(logs) != 1 or len(databases) != 1:
    stop(f"the rule run left {len(logs)} logs and {len(databases)} result databases in {run_dir}")
with open(logs[0]) as channel:
    log_text = channel.read()
missing = [rule for rule in RULES if f"Executing rule M5.{rule}" not in log_text]
if missing:
    stop("Metal5 rules that did not run: " + ", ".join(f"M5.{rule}" for rule in missing))
if not re.search(r"completed in [0-9.]+ seconds", log_text):
    stop(f"the rule run did not complete, see {logs[0]}")
say("rules run         " + ", ".join(f"M5.{rule}" for rule in RULES))

# Every marker of the run, Metal5 or not, is a failure with its place
database = rdb.ReportDatabase("")
database.load(databases[0])
markers = {}
for item in database.each_item():
    category = database.category_by_id(item.category_id()).name()
    boxes = markers.setdefault(category, [])
    for value in item.each_value():
        if value.is_edge_pair():
            boxes.append(value.edge_pair().bbox())
        elif value.is_polygon():
            boxes.append(value.polygon().bbox())
        elif value.is_box():
            boxes.append(value.box())
        elif value.is_edge():
            boxes.append(value.edge().bbox())
        else:
            stop(f"a {category} marker without a shape in {databases[0]}")
total = sum(len(boxes) for boxes in markers.values())
say(f"rule markers      {total}")
for category, boxes in sorted(markers.items()):
    say(f"{category:<17} {len(boxes)}")
    for box in boxes[:20]:
        index = line_of(box.to_itype(dbu))
        say(f"VIOLATION {category} {box} um, nearest line {index}")
if total:
    failures.append(f"{total} Metal5 rule violations: " +
                    ", ".join(f"{category} {len(boxes)}" for category, boxes in sorted(markers.items())))
say(f"total time        {time.time() - started:.0f} s")
finish()
