# Floorplan functions shared by both levels

import math
import os
import time

import odb
from openroad import Design, Tech


# Instance name without the escapes of the Verilog reader
def plain_name(obj):
    return obj.getName().replace("\\", "")


def progress(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", flush=True)


class Floorplan:
    def __init__(self, stage_in):
        self.level = os.environ["LEVEL"]
        self.out = os.environ["OUT_DIR"]
        self.tech = Tech()
        self.design = Design(self.tech)
        progress(f"load {self.out}/{stage_in}.odb")
        self.design.readDb(f"{self.out}/{stage_in}.odb")
        self.tcl("source flow/config/kit.tcl")
        self.tcl(f"source flow/config/{self.level}.tcl")
        self.block = self.design.getBlock()
        self.db = self.block.getDb()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.report_lines = []

    def tcl(self, command):
        return self.design.evalTclString(command)

    def number(self, name):
        return float(self.tcl(f"set {name}"))

    def words(self, name):
        return self.tcl(f"join ${name} \\n").split("\n")

    def pairs(self, name):
        keys = self.tcl(f"join [dict keys ${name}] \\n").split("\n")
        return [(key, [v for v in self.tcl(f"join [dict get ${name} {key}] \\n").split("\n") if v])
                for key in keys]

    def to_dbu(self, microns):
        return int(round(microns * self.dbu))

    def to_um(self, dbu):
        return dbu / self.dbu

    def report(self, line):
        print(line, flush=True)
        self.report_lines.append(line)

    def write(self, stage_out):
        with open(f"{self.out}/{stage_out}.rpt", "w") as report:
            report.write("\n".join(self.report_lines) + "\n")
        progress(f"write {self.out}/{stage_out}.odb")
        self.design.writeDb(f"{self.out}/{stage_out}.odb")

    # Cell area by instance prefix
    def cell_area(self, instances=None):
        total = 0
        for inst in instances if instances is not None else self.block.getInsts():
            master = inst.getMaster()
            if master.isCore():
                total += master.getWidth() * master.getHeight()
        return total / self.dbu / self.dbu

    def group_by_prefix(self, groups, default):
        members = {name: [] for name, _ in groups}
        for inst in self.block.getInsts():
            if not inst.getMaster().isCore():
                continue
            name = plain_name(inst)
            for group, prefixes in groups:
                if any(name.startswith(prefix) for prefix in prefixes):
                    members[group].append(inst)
                    break
            else:
                members[default].append(inst)
        return members

    def snap_up(self, value, pitch):
        return math.ceil(value / pitch - 1e-9) * pitch

    def snap_down(self, value, pitch):
        return math.floor(value / pitch + 1e-9) * pitch

    # Die, rows and tracks
    def make_die(self, width, height, margin):
        self.tcl(f"initialize_floorplan -site {self.tcl('set site')}"
                 f" -die_area {{0 0 {width:.3f} {height:.3f}}}"
                 f" -core_area {{{margin:.3f} {margin:.3f} {width - margin:.3f} {height - margin:.3f}}}")
        for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
            self.tcl(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
        self.tcl("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
        self.tcl("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

    # Place a macro with its bounding box at x, y
    def place_macro(self, inst, x, y, orient):
        inst.setOrient(orient)
        inst.setLocation(self.to_dbu(x), self.to_dbu(y))
        box = inst.getBBox()
        inst.setLocation(2 * self.to_dbu(x) - box.xMin(), 2 * self.to_dbu(y) - box.yMin())
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        assert (box.xMin(), box.yMin()) == (self.to_dbu(x), self.to_dbu(y)), inst.getName()

    # Remove the row pieces within a box, keeping those beside it
    def remove_rows(self, box):
        x_low, y_low, x_high, y_high = [self.to_dbu(value) for value in box]
        for each in list(self.block.getRows()):
            rect = each.getBBox()
            if rect.yMax() <= y_low or rect.yMin() >= y_high or rect.xMax() <= x_low or rect.xMin() >= x_high:
                continue
            step = each.getSite().getWidth()
            pieces = [(rect.xMin(), min(rect.xMax(), x_low)), (max(rect.xMin(), x_high), rect.xMax())]
            name, site, orient, origin_y = each.getName(), each.getSite(), each.getOrient(), each.getOrigin()[1]
            odb.dbRow.destroy(each)
            for index, (start, end) in enumerate(pieces):
                start = rect.xMin() + -(-(start - rect.xMin()) // step) * step
                count = (end - start) // step
                if count > 0:
                    odb.dbRow_create(self.block, f"{name}_{index}", site, start, origin_y, orient,
                                     "HORIZONTAL", count, step)

    # Ports of one edge, in the order of their groups and bits
    def ports(self, groups):
        by_group = {group: [] for group in groups}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            base = name.split("[")[0]
            if base in by_group:
                bit = int(name.split("[")[1].rstrip("]")) if "[" in name else 0
                by_group[base].append((bit, bterm))
        missing = [group for group in groups if not by_group[group]]
        if missing:
            raise RuntimeError(f"no ports named {', '.join(missing)}")
        return [bterm for group in groups for _, bterm in sorted(by_group[group], key=lambda b: b[0])]

    # Spread ports along an edge around a centre, alternating layers
    def place_ports(self, bterms, edge, centre, pitch, layers):
        die = self.block.getDieArea()
        grid = 0.48 if edge in ("south", "north") else 0.42
        start = self.snap_down(centre - pitch * (len(bterms) - 1) / 2, grid)
        y = self.to_um(die.yMin()) if edge == "south" else self.to_um(die.yMax())
        x = self.to_um(die.xMin()) if edge == "west" else self.to_um(die.xMax())
        self.tcl("suppress_message PPL 70")
        for index, bterm in enumerate(bterms):
            layer = layers[index % len(layers)]
            along = start + index * pitch
            if edge in ("south", "north"):
                location = f"{along:.3f} {y:.3f}"
            else:
                location = f"{x:.3f} {along:.3f}"
            self.tcl(f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer} -location {{{location}}}"
                     f" -force_to_die_boundary -placed_status")
        return start, start + pitch * (len(bterms) - 1)
