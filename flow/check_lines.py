# Chip line check

import argparse
import os
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("report")
parser.add_argument("--inject", action="store_true",
                    help="add a stripe across a line first, to prove the check fails")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
design.evalTclString("source flow/config/kit.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
pitch = round(float(design.evalTclString("set line_pitch")) * dbu)
half = round(float(design.evalTclString("set line_width")) * dbu) // 2
steps = [float(value) for value in design.evalTclString("set line_spacing").split()]
rules = [(round(steps[i] * dbu), round(steps[i + 1] * dbu)) for i in range(0, len(steps), 2)]
metal5 = tech.getDB().getTech().findLayer("Metal5")
die = block.getDieArea()
lines = []


def spacing(width):
    return [space for start, space in rules if width >= start][-1]


def fail(message):
    print(f"check_lines: {message}", file=sys.stderr)
    lines.append(f"FAIL {message}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1)


# Plant a faulty stripe across the second line
if args.inject:
    vdd = block.findNet("VDD")
    if vdd is None or not list(vdd.getSWires()):
        fail("no VDD grid to inject into")
    wire = list(vdd.getSWires())[0]
    odb.dbSBox_create(wire, metal5, die.xMin(), die.yMin() + pitch - 3 * half,
                      die.xMin() + 10 * dbu, die.yMin() + pitch - half, "STRIPE")

# Collect the Metal5 shapes of every special wire, vias included
shapes = {"stripes": [], "via enclosures": []}
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for shape in via.getBoxes():
                    if shape.getTechLayer() == metal5:
                        shapes["via enclosures"].append((net.getName(), odb.Rect(
                            x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())))
            elif box.getTechLayer() == metal5:
                shapes["stripes"].append((net.getName(), box))
for kind, found in shapes.items():
    if not found:
        fail(f"no Metal5 {kind} in the grid")

# Measure each shape against the lines around it
violations = []
widest = 0
for kind, found in shapes.items():
    for net, shape in found:
        width = min(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
        widest = max(widest, width)
        space = spacing(width)
        first = (shape.yMin() - space - half - die.yMin()) // pitch
        last = (shape.yMax() + space + half - die.yMin()) // pitch + 1
        for index in range(first, last + 1):
            centre = die.yMin() + index * pitch
            gap = max(centre - half - shape.yMax(), shape.yMin() - (centre + half))
            if gap < space:
                violations.append(f"{net} {kind[:-1]} y {shape.yMin() / dbu:.3f} to "
                                  f"{shape.yMax() / dbu:.3f} is {gap / dbu:.3f} um from the line at "
                                  f"{centre / dbu:.2f}, needs {space / dbu:.2f}")

# Every line must also be reserved for the router
expected = (die.yMax() - die.yMin()) // pitch + 1
reserved = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() == metal5 and box.xMin() == die.xMin() and box.xMax() == die.xMax():
        reserved.add((box.yMin() + box.yMax()) // 2)
missing = [index for index in range(expected)
           if not any(abs(y - die.yMin() - index * pitch) <= half for y in reserved)]

lines.append(f"database          {args.database}")
lines.append(f"lines             {expected}, every {pitch / dbu} um from y {die.yMin() / dbu}, "
             f"{2 * half / dbu} um wide")
lines.append(f"rules             " + ", ".join(f"width {start / dbu} um and over: {space / dbu} um"
                                               for start, space in rules))
lines.append(f"Metal5 stripes    {len(shapes['stripes'])}")
lines.append(f"Metal5 via boxes  {len(shapes['via enclosures'])}")
lines.append(f"widest shape      {widest / dbu} um")
lines.append(f"lines reserved    {expected - len(missing)} of {expected}")
for violation in violations[:50]:
    lines.append(f"VIOLATION {violation}")
if missing:
    fail(f"{len(missing)} lines without a routing obstruction, first at y "
         f"{(die.yMin() + missing[0] * pitch) / dbu:.2f}")
if violations:
    fail(f"{len(violations)} Metal5 shapes within the spacing of a chip line")
lines.append("PASS no Metal5 shape of the grid within the spacing of a chip line")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
