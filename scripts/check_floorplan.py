#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys

import odb

SITE_WIDTH = 0.48
LINE_PITCH = 1.68
PADDED_MASTERS = re.compile(r"^sg13g2_(sdfrbp_\d|sdfrbpq_\d|sdfbbp_1|mux4_1|a221oi_1)$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_ORIENTATIONS = ["R0", "MX", "R0", "MX"]
SLICE_BAND_C_MAX = 60.0
SLICE_PLACED_MAX = 48.0
TOP_CHANNEL_MAX = 40.0
TOP_ASPECT = (2.45, 2.55)
TOP_SLICE_ROW = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

PIN_SIDES = {
    "hst_slice": [
        ("south", r"^(clk_core|rst_n|ts_.*|seq_readout|st_.*|scan_en|scan_in\[\d+\])$"),
        ("north", r"^(ro_.*|cfg_taps\[\d+\]|scan_out\[\d+\])$"),
    ],
    "hst_top": [
        ("south", r"^(tdc_.*|lt_.*|clk_core|core_rst_n)$"),
        ("north", r"^(res_.*|pclk|presetn|apb_.*)$"),
        ("west east", r"^(scan_.*|test_mode)$"),
    ],
}

failures = []
sequential_cells = set()


def report(name, passed, detail):
    print(f"{'pass' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def is_logic(master):
    return master.getType() == "CORE" and not master.isFiller()


# Checks

def check_macros_slice(block):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    report("sram count", len(srams) == 4, f"{len(srams)} of 4")
    if len(srams) != 4:
        return srams
    srams.sort(key=lambda inst: inst.getBBox().yMin())
    for index, inst in enumerate(srams):
        orient = inst.getOrient()
        report(f"sram {index} orientation", orient == SRAM_ORIENTATIONS[index],
               f"{inst.getName()} {orient}, expected {SRAM_ORIENTATIONS[index]}")
        report(f"sram {index} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
               f"{inst.getName()} {inst.getPlacementStatus()}")
    return srams


def check_utilization_slice(block, srams):
    core = box_microns(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sram_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in (box_microns(block, s.getBBox()) for s in srams))
    bands = {
        "S": (core[1], box_microns(block, srams[0].getBBox())[1]),
        "C": (box_microns(block, srams[1].getBBox())[3], box_microns(block, srams[2].getBBox())[1]),
        "N": (box_microns(block, srams[3].getBBox())[3], core[3]),
    }
    band_cells = {name: 0.0 for name in bands}
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_logic(master):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        cell_area += area
        box = box_microns(block, inst.getBBox())
        centre = (box[1] + box[3]) / 2
        for name, (low, high) in bands.items():
            if low <= centre < high:
                band_cells[name] += area
    utilization = 100.0 * cell_area / (core_area - sram_area)
    report("slice utilization", utilization <= SLICE_PLACED_MAX,
           f"{utilization:.1f}% of {core_area - sram_area:.0f} um2 (placed, at most {SLICE_PLACED_MAX}%)")
    for name, (low, high) in bands.items():
        band_area = (core[2] - core[0]) * (high - low)
        share = 100.0 * band_cells[name] / band_area if band_area > 0 else 100.0
        limit = SLICE_BAND_C_MAX if name == "C" else 100.0
        report(f"band {name} utilization", share <= limit,
               f"{share:.1f}% over {high - low:.1f} um{'' if name != 'C' else f' (at most {limit}%)'}")


def check_slices_top(block):
    die = box_microns(block, block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    report("outline aspect", TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1], f"{width:.1f} x {height:.1f} um, {aspect:.2f}:1")
    slices = []
    for name in TOP_SLICE_ROW:
        inst = block.findInst(name)
        report(f"{name} present", inst is not None, "placed hardened slice")
        if inst is not None:
            slices.append(inst)
    if len(slices) != len(TOP_SLICE_ROW):
        return
    boxes = [box_microns(block, inst.getBBox()) for inst in slices]
    for inst, box in zip(slices, boxes):
        report(f"{inst.getName()} orientation", inst.getOrient() == "R0", inst.getOrient())
        offset = (box[1] - die[1]) / LINE_PITCH
        report(f"{inst.getName()} y offset", abs(offset - round(offset)) < 1e-6,
               f"{box[1] - die[1]:.3f} um, {offset:.3f} x 1.68 um")
    report("slices in one row", len({round(box[1], 3) for box in boxes}) == 1, "same y for all four")
    for left, right, west, east in zip(slices, slices[1:], boxes, boxes[1:]):
        channel = east[0] - west[2]
        report(f"channel {left.getName()} to {right.getName()}", 0 <= channel <= TOP_CHANNEL_MAX, f"{channel:.2f} um")


def check_padding(block):
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("CORE") or master.isFiller():
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    site = int(round(SITE_WIDTH * block.getDbUnitsPerMicron()))
    padded = 0
    tight = []
    for cells in rows.values():
        cells.sort(key=lambda cell: cell[0])
        for index, (x0, x1, inst) in enumerate(cells):
            if not PADDED_MASTERS.match(inst.getMaster().getName()):
                continue
            padded += 1
            if index > 0 and x0 - cells[index - 1][1] < site:
                tight.append(inst.getName())
            elif index + 1 < len(cells) and cells[index + 1][0] - x1 < site:
                tight.append(inst.getName())
    report("padding", padded > 0 and not tight,
           f"{padded} padded cells, {len(tight)} with less than one site free" +
           (f", first {tight[0]}" if tight else ""))


def check_pins(block, level):
    die = box_microns(block, block.getDieArea())
    rules = [(sides.split(), re.compile(pattern)) for sides, pattern in PIN_SIDES[level]]
    wrong = []
    unmatched = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        sides = next((s for s, pattern in rules if pattern.match(name)), None)
        if sides is None:
            unmatched.append(name)
            continue
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        x0, y0, x1, y1 = box_microns(block, pins[0].getBBox())
        edge = {"south": y0 <= die[1] + 1e-3, "north": y1 >= die[3] - 1e-3,
                "west": x0 <= die[0] + 1e-3, "east": x1 >= die[2] - 1e-3}
        if not any(edge[side] for side in sides):
            wrong.append(f"{name} not on {'/'.join(sides)}")
    report("pin sides", not wrong and not unmatched,
           f"{len(block.getBTerms())} ports" + (f", {wrong[0]}" if wrong else "") +
           (f", no side given for {unmatched[0]}" if unmatched else ""))


def check_scan(block, level):
    flops = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        sequential = master.isSequential() or master.getName() in sequential_cells
        if master.isBlock() or not sequential or CLOCK_GATE.match(master.getName()):
            continue
        flops.append(inst)
        if not SCAN_FLOP.match(master.getName()):
            plain.append(inst.getName())
    report("scan flops", flops and not plain,
           f"{len(flops)} flops, {len(plain)} without scan" + (f", first {plain[0]}" if plain else ""))

    # Trace each chain from its scan_in port to its scan_out port
    visited = set()
    chains = 0
    broken = []
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        if not bterm.getName().startswith("scan_in["):
            continue
        index = bterm.getName()[len("scan_in["):-1]
        net = bterm.getNet()
        length = 0
        for _ in range(len(flops) + 10000):
            if net is None:
                broken.append(f"chain {index} open after {length} flops")
                break
            if any(b.getName() == f"scan_out[{index}]" for b in net.getBTerms()) and length:
                chains += 1
                break
            follow = None
            hit_port = False

            # Search through buffers and delay cells for the next shift input
            frontier = [net]
            seen = set()
            while frontier and follow is None and not hit_port:
                here = frontier.pop(0)
                if here.getName() in seen:
                    continue
                seen.add(here.getName())
                if here is not net and length and any(
                        b.getName() == f"scan_out[{index}]" for b in here.getBTerms()):
                    hit_port = True
                    break
                for iterm in here.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    name = inst.getMaster().getName()
                    pin = iterm.getMTerm().getName()
                    if SCAN_FLOP.match(name) and pin == "SCD":
                        follow = inst.findITerm("Q").getNet()
                        visited.add(inst.getName())
                        length += 1
                        break
                    if inst.getMaster().isBlock() and pin.startswith("scan_in["):
                        follow = inst.findITerm("scan_out[" + pin[len("scan_in["):]).getNet()
                        length += 1
                        break
                    if re.match(r"^sg13g2_(buf|dlygate)", name):
                        output = next(i for i in inst.getITerms() if i.isOutputSignal()).getNet()
                        if output is not None:
                            frontier.append(output)
            if hit_port:
                chains += 1
                break
            net = follow
        else:
            broken.append(f"chain {index} does not end")
    expected = {"hst_slice": 2, "hst_top": 11}[level]
    missed = len(flops) - len(visited)
    report("scan chains", chains == expected and not broken and missed == 0,
           f"{chains} of {expected} chains from scan_in to scan_out, {missed} flops on no chain" +
           (f", {broken[0]}" if broken else ""))


def check_layers(settings, level):
    expected = {"hst_slice": "TopMetal1", "hst_top": "TopMetal2"}[level]
    text = open(settings).read()
    found = re.findall(r"^set route_top_layer (\S+)", text, re.MULTILINE) or \
        re.findall(r"^set routing_top_layer (\S+)", text, re.MULTILINE)
    report("routing layers", bool(found) and all(layer in ("Metal5", expected) for layer in found),
           f"signal layers end at {', '.join(found) if found else 'nothing found'} (limit {expected})")


# Deliberate faults for the self-test

def plant(block, fault):
    if fault == "orientation":
        inst = next(i for i in block.getInsts() if i.getMaster().isBlock())
        inst.setPlacementStatus("PLACED")
        inst.setOrient("MY" if inst.getOrient() != "MY" else "R0")
    elif fault == "pin":
        # Take a signal pin, as the side check passes over the supply pins
        bterm = next(b for b in block.getBTerms()
                     if b.getBPins() and b.getSigType() not in ("POWER", "GROUND"))
        pin = bterm.getBPins()[0]
        box = pin.getBoxes()[0]
        layer = box.getTechLayer()
        die = block.getDieArea()
        odb.dbBox_destroy(box)
        middle = (die.yMin() + die.yMax()) // 2
        odb.dbBox_create(pin, layer, die.xMin() + 10000, middle, die.xMin() + 10400, middle + 400)
    else:
        raise SystemExit(f"unknown fault {fault}")
    print(f"planted fault: {fault}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", required=True, help="the flow's routing settings")
    parser.add_argument("--fault", help="plant a deliberate fault and expect a failure")
    parser.add_argument("--liberty",
                        help="cell Liberty whose flops and latches count as sequential beside the database's "
                             "flags, which a database written from a DEF lacks")
    args = parser.parse_args()

    # Take the sequential cells from the Liberty
    if args.liberty:
        cell = None
        with open(args.liberty) as text:
            for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)|\b(?:ff|latch|statetable)\s*\(|'
                                     r'\bclock_gating_integrated_cell\s*:', text.read()):
                if match.group(1):
                    cell = match.group(1)
                elif cell:
                    sequential_cells.add(cell)
        if not sequential_cells:
            raise SystemExit(f"no sequential cell in {args.liberty}")

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.db) is None:
        raise SystemExit(f"cannot read {args.db}")
    block = db.getChip().getBlock()
    print(f"checking {args.level} in {args.db}")
    if args.fault:
        plant(block, args.fault)

    if args.level == "hst_slice":
        srams = check_macros_slice(block)
        if len(srams) == 4:
            check_utilization_slice(block, srams)
    else:
        check_slices_top(block)
    check_padding(block)
    check_pins(block, args.level)
    check_scan(block, args.level)
    check_layers(args.settings, args.level)

    if failures:
        print(f"floorplan check failed: {', '.join(failures)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
