# Chip lines over a level's abstract

import argparse
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--out", required=True, help="folder for the report and any planted LEF")
parser.add_argument("--obstructions", choices=["kit", "drawn"], default="kit",
                    help="read obstructions as the kit's technology says (USEMINSPACING OBS, on unless "
                         "stated) or at their drawn width (USEMINSPACING OBS OFF)")
parser.add_argument("--fault", choices=["cover"],
                    help="read the abstract with DESIGNRULEWIDTH taken off its Metal5 cover")
args = parser.parse_args()

report_lines = []
failures = []
started = time.time()
level = os.path.splitext(os.path.basename(args.lef))[0]
run_name = f"{level}_{args.obstructions}" + (f"_{args.fault}" if args.fault else "")
os.makedirs(args.out, exist_ok=True)
report = os.path.join(args.out, f"abstract_lines_{run_name}.rpt")


def say(text):
    report_lines.append(text)
    print(f"{time.strftime('%H:%M:%S')} {text}", flush=True)


def finish():
    for failure in failures:
        say(f"FAIL {failure}")
    if not failures:
        say("PASS no router violation with every chip line drawn across the abstract")
    with open(report, "w") as channel:
        channel.write("\n".join(report_lines) + "\n")
    sys.exit(1 if failures else 0)


def stop(text):
    failures.append(text)
    finish()


say(f"abstract          {args.lef}")
if not os.path.isfile(args.lef):
    stop(f"no abstract {args.lef}")

# Plant the cover as it was before DESIGNRULEWIDTH
lef = args.lef
if args.fault == "cover":
    with open(lef) as channel:
        text = channel.read()
    text, removed = re.subn(r"(LAYER Metal5) DESIGNRULEWIDTH [0-9.]+ ;", r"\1 ;", text)
    if removed == 0:
        stop(f"no Metal5 DESIGNRULEWIDTH statement in {lef} to take off")
    lef = os.path.join(args.out, f"{level}_cover.lef")
    with open(lef, "w") as channel:
        channel.write(text)
    say(f"planted fault     DESIGNRULEWIDTH taken off {removed} Metal5 statements in {lef}")

# Read the kit and the abstract as the flow does
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/config/kit.tcl")
tech.readLef(design.evalTclString("set tech_lef"))
tech.readLef(design.evalTclString("set cell_lef"))
tech.readLef(lef)
db = tech.getDB()
db_tech = db.getTech()
dbu = db_tech.getDbUnitsPerMicron()
metal5 = db_tech.findLayer("Metal5")
master = db.findMaster(level)
if master is None:
    stop(f"no macro {level} in {lef}")

# State how the router will read the cover
stated = "stated" if db_tech.hasUseMinSpacingObs() else "not stated, so on"
say(f"USEMINSPACING OBS {db_tech.getUseMinSpacingObs()} in the kit's technology ({stated})")
if args.obstructions == "drawn":
    db_tech.setUseMinSpacingObs("OFF")
    say("USEMINSPACING OBS set OFF for this run: obstructions are read at their drawn width "
        "unless they carry DESIGNRULEWIDTH")
elif db_tech.getUseMinSpacingObs() == "ON":
    say("NOTE with USEMINSPACING OBS on, the router reads every obstruction at the layer's width, "
        "so DESIGNRULEWIDTH changes nothing in this run")

# The cover's strips and the width that they carry for the rules
strips = []
for box in master.getObstructions():
    if box.getTechLayer() == metal5:
        strips.append(box)
if not strips:
    stop(f"{level} has no Metal5 cover for the lines to meet")
rule_widths = sorted({box.getDesignRuleWidth() for box in strips})
say(f"Metal5 cover      {len(strips)} strips, design rule width "
    + ", ".join("none" if width < 0 else f"{width / dbu:.2f} um" for width in rule_widths))
width = master.getWidth()
height = master.getHeight()
say(f"macro             {level} {width / dbu} x {height / dbu} um")

# Chip block with a margin of four line pitches, so the instance's lines
# fall on chip line tracks, which are also Metal5 routing tracks
pitch = round(float(design.evalTclString("set line_pitch")) * dbu)
line_width = round(float(design.evalTclString("set line_width")) * dbu)
if line_width != metal5.getWidth():
    stop(f"the lines are {line_width / dbu} um wide and Metal5 wires {metal5.getWidth() / dbu} um, "
         "so a drawn wire cannot stand for a line")
margin = 4 * pitch
chip = odb.dbChip_create(db, db_tech)
block = odb.dbBlock_create(chip, "lines_chip")
block.setDieArea(odb.Rect(0, 0, width + 2 * margin, height + 2 * margin))
instance = odb.dbInst_create(block, master, f"u_{level}")
instance.setOrigin(margin, margin)
instance.setPlacementStatus("FIRM")
design.evalTclString("make_tracks")

# Coarse routing grid, which the router's checker needs
grid = odb.dbGCellGrid_create(block)
step = 10 * pitch
die = block.getDieArea()
grid.addGridPatternX(0, die.xMax() // step + 1, step)
grid.addGridPatternY(0, die.yMax() // step + 1, step)

# Draw each line as a routed Metal5 wire across the whole block
count = height // pitch + 1
for index in range(count):
    y = margin + index * pitch
    net = odb.dbNet_create(block, f"line_{index}")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(metal5, "ROUTED")
    encoder.addPoint(margin // 2, y)
    encoder.addPoint(die.xMax() - margin // 2, y)
    encoder.end()
say(f"lines             {count}, {line_width / dbu} um wide every {pitch / dbu} um across "
    f"x {margin / 2 / dbu} to {(die.xMax() - margin / 2) / dbu}, instance at ({margin / dbu}, {margin / dbu})")

# Router's own rule check on the routed lines
drc_report = os.path.join(args.out, f"abstract_lines_{run_name}.drc")
if os.path.exists(drc_report):
    os.remove(drc_report)
design.evalTclString(f"drt::check_drc -output_file {drc_report}")
if not os.path.isfile(drc_report):
    stop(f"the router's check wrote no {drc_report}")

# Read every marker: type, sources and box on a layer
markers = []
pattern = re.compile(r"violation type: (.+)\n\s+srcs:(.*)\n\s+bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - "
                     r"\( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)\n")
with open(drc_report) as channel:
    text = channel.read()
position = 0
for match in pattern.finditer(text):
    if text[position:match.start()].strip():
        stop(f"unread text in {drc_report}: {text[position:match.start()].strip()[:80]}")
    position = match.end()
    markers.append(match.groups())
if text[position:].strip():
    stop(f"unread text in {drc_report}: {text[position:].strip()[:80]}")
category = block.findMarkerCategory("DRC")
stored = 0 if category is None else sum(sub.getMarkerCount() for sub in category.getMarkerCategories())
if stored != len(markers):
    stop(f"{len(markers)} markers read from {drc_report}, {stored} in the database")
say(f"router markers    {len(markers)}")

# Sum them by type and layer, and name the line that each one meets
summary = {}
for kind, sources, *corners, layer in markers:
    summary[(kind, layer)] = summary.get((kind, layer), 0) + 1
for (kind, layer), number in sorted(summary.items()):
    say(f"{kind} on {layer}: {number}")
for kind, sources, x_low, y_low, x_high, y_high, layer in markers[:50]:
    centre = (float(y_low) + float(y_high)) / 2 * dbu
    index = round((centre - margin) / pitch)
    say(f"VIOLATION {kind} on {layer} ({x_low}, {y_low}) - ({x_high}, {y_high}) um, nearest line "
        f"{index},{sources}")
if markers:
    failures.append(f"{len(markers)} router violations: " + ", ".join(
        f"{number} {kind} on {layer}" for (kind, layer), number in sorted(summary.items())))
say(f"total time        {time.time() - started:.0f} s")
finish()
