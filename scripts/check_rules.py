# Routed design rules

import argparse
import fnmatch
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--clock", default="clk_core")
parser.add_argument("--min-upper-share", type=float, default=95.0)
parser.add_argument("--fault", choices=["clock", "padding", "line"],
                    help="plant one fault first, to prove that the check fails")
args = parser.parse_args()

lines = []
failures = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def finish():
    for failure in failures:
        say(f"FAIL {failure}")
    if not failures:
        say("PASS every rule")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def stop(text):
    failures.append(text)
    finish()


# Load the routed database and the flow's settings
tech = Tech()
design = Design(tech)
design.readDb(args.db)
design.evalTclString("source flow/config/kit.tcl")
block = design.getBlock()
if block is None:
    stop(f"no block in {args.db}")
dbu = block.getDbUnitsPerMicron()
db_tech = tech.getDB().getTech()
metal5 = db_tech.findLayer("Metal5")
say(f"database          {args.db}")


def wire_segments(net):
    """Yield (layer, rect) for every routed segment of a signal net."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            yield segment.layer, odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def length(rect):
    return max(rect.dx(), rect.dy()) / dbu


# Trace the clock from its port through buffers, inverters and clock gates
port = block.findBTerm(args.clock)
if port is None or port.getNet() is None:
    stop(f"no clock port {args.clock}")
clock_nets = {}
frontier = [port.getNet()]
while frontier:
    net = frontier.pop()
    if net.getName() in clock_nets:
        continue
    sinks = 0
    drivers = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster()
        outputs = [other for other in iterm.getInst().getITerms()
                   if other.isOutputSignal() and other.getNet() is not None]
        if master.isBlock() or master.isSequential() and not master.getName().startswith("sg13g2_slgcp"):
            sinks += 1
        elif outputs:
            drivers.extend(other.getNet() for other in outputs)
        else:
            sinks += 1
    clock_nets[net.getName()] = (net, sinks)
    frontier.extend(drivers)
leaf = {name for name, (net, sinks) in clock_nets.items() if sinks > 0}
upper = {name for name in clock_nets if name not in leaf}
say(f"clock nets        {len(clock_nets)} on {args.clock}, {len(upper)} above the leaf level")

# Plant a clock segment on Metal2
if args.fault == "clock":
    if not upper:
        stop("no clock net above the leaf level to plant a fault in")
    net = clock_nets[sorted(upper)[0]][0]
    metal2 = db_tech.findLayer("Metal2")
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    box = block.getCoreArea()
    encoder.newPath(metal2, "ROUTED")
    encoder.addPoint(box.xMin(), box.yMin() + 1000)
    encoder.addPoint(box.xMax(), box.yMin() + 1000)
    encoder.end()

# Share of clock wire above the leaf level on Metal4 and Metal5
by_layer = {}
for name in upper:
    for layer, rect in wire_segments(clock_nets[name][0]):
        by_layer[layer.getName()] = by_layer.get(layer.getName(), 0.0) + length(rect)
total = sum(by_layer.values())
if upper and total == 0.0:
    stop("clock nets above the leaf level carry no routing")
high = by_layer.get("Metal4", 0.0) + by_layer.get("Metal5", 0.0)
share = 100.0 * high / total if total else 100.0
say("clock wire above leaf " + ", ".join(f"{layer} {value:.0f} um"
                                         for layer, value in sorted(by_layer.items())))
say(f"upper clock share {share:.1f}% on Metal4 and Metal5, at least {args.min_upper_share}%")
if share < args.min_upper_share:
    failures.append(f"only {share:.1f}% of the clock above the leaf level is on Metal4 and Metal5")

# Plant a cell abutting a padded cell
padded = design.evalTclString("set padded_masters").split()
rows = list(block.getRows())
site_width = rows[0].getSite().getWidth()


def is_padded(master):
    return any(fnmatch.fnmatchcase(master.getName(), pattern) for pattern in padded)


insts = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
         and inst.getPlacementStatus() != "NONE"]
if args.fault == "padding":
    target = next(inst for inst in insts if is_padded(inst.getMaster()))
    victim = next(inst for inst in insts if not is_padded(inst.getMaster()) and inst is not target)
    box = target.getBBox()
    victim.setPlacementStatus("PLACED")
    victim.setOrient(target.getOrient())
    victim.setLocation(box.xMax(), box.yMin())

# Padding: one free site beside every padded cell in its row
by_row = {}
for inst in insts:
    box = inst.getBBox()
    by_row.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
padded_count = 0
tight = []
for row_cells in by_row.values():
    row_cells.sort(key=lambda item: item[0])
    for index, (x_min, x_max, inst) in enumerate(row_cells):
        if not is_padded(inst.getMaster()):
            continue
        padded_count += 1
        left = row_cells[index - 1] if index > 0 else None
        right = row_cells[index + 1] if index + 1 < len(row_cells) else None
        if left is not None and x_min - left[1] < site_width:
            tight.append(f"{left[2].getName()} left of {inst.getName()}")
        if right is not None and right[0] - x_max < site_width:
            tight.append(f"{right[2].getName()} right of {inst.getName()}")
say(f"padded cells      {padded_count}, {len(tight)} without a free site beside them")
for item in tight[:20]:
    say(f"  {item}")
if padded_count == 0:
    failures.append("no padded cells found")
if tight:
    failures.append(f"{len(tight)} padding violations")

# Plant a signal wire across a chip line
pitch = round(float(design.evalTclString("set line_pitch")) * dbu)
half = round(float(design.evalTclString("set line_width")) * dbu) // 2
steps = [float(value) for value in design.evalTclString("set line_spacing").split()]
rules = [(round(steps[i] * dbu), round(steps[i + 1] * dbu)) for i in range(0, len(steps), 2)]
die = block.getDieArea()
if args.fault == "line":
    net = next(net for net in block.getNets()
               if not net.isSpecial() and net.getWire() is not None)
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(metal5, "ROUTED")
    y = die.yMin() + 10 * pitch
    encoder.addPoint(die.xMin() + 2000, y)
    encoder.addPoint(die.xMin() + 12000, y)
    encoder.end()


def spacing(width):
    return [space for start, space in rules if width >= start][-1]


# Reserved tracks: no signal shape on Metal5 within the spacing of a line
checked = 0
crossing = []
for net in block.getNets():
    if net.isSpecial():
        continue
    for layer, rect in wire_segments(net):
        if layer != metal5:
            continue
        checked += 1
        width = min(rect.dx(), rect.dy())
        space = spacing(width)
        first = (rect.yMin() - space - half - die.yMin()) // pitch
        last = (rect.yMax() + space + half - die.yMin()) // pitch + 1
        for index in range(first, last + 1):
            centre = die.yMin() + index * pitch
            gap = max(centre - half - rect.yMax(), rect.yMin() - (centre + half))
            if gap < space:
                crossing.append(f"{net.getName()} y {rect.yMin() / dbu:.3f} to {rect.yMax() / dbu:.3f}, "
                                f"{gap / dbu:.3f} um from the line at {centre / dbu:.2f}")
                break
say(f"Metal5 signal segments {checked}, {len(crossing)} within a chip line's spacing")
for item in crossing[:20]:
    say(f"  {item}")
if crossing:
    failures.append(f"{len(crossing)} signal segments on reserved Metal5 tracks")

finish()
