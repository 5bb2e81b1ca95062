# Slice floorplan

import math
import sys

sys.path.insert(0, "flow")
import odb  # noqa: E402
from floorplan_common import Floorplan, plain_name, progress  # noqa: E402

plan = Floorplan("netlist")
block = plan.block
row = plan.number("row_height")
site = plan.number("site_width")
margin = plan.number("core_margin")
halo = plan.number("sram_halo")
growth = plan.number("growth")

# Find the SRAMs, bank 0 first
sram_name = plan.tcl("set sram")
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == sram_name),
               key=plain_name)
if len(srams) != 4:
    raise RuntimeError(f"expected four {sram_name}, found {len(srams)}")
master = srams[0].getMaster()
sram_w = plan.to_um(master.getWidth())
sram_h = plan.to_um(master.getHeight())
sram_area = sram_w * sram_h

# Find the edge that the SRAM's signal pins lie on
pin_ys = [box.yMax() for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"
          for mpin in mterm.getMPins() for box in mpin.getGeometry()]
pins_at_bottom = max(pin_ys) < master.getHeight() / 2
plan.report(f"SRAM              {sram_name} {sram_w} x {sram_h} um, "
            f"signal pins on its {'south' if pins_at_bottom else 'north'} edge")

# Sum the logic of each band
bands = plan.pairs("bands")
logic_bands = [(name, prefixes) for name, prefixes in bands if prefixes]
members = plan.group_by_prefix(logic_bands, plan.tcl("set default_band"))
placed = {name: plan.cell_area(members[name]) for name, _ in logic_bands}
synthesized = odb.dbDoubleProperty.find(block, "synthesized_area").getValue()
scan_growth = sum(placed.values()) / synthesized
# Allow the growth over synthesis, and no less than the repair growth over the scan netlist
growth = max(growth, scan_growth * (1 + plan.number("repair_growth")) - 1)
area = {name: value / scan_growth for name, value in placed.items()}
total = sum(area.values())
plan.report(f"cell area         {total:.0f} um2 synthesized without buffers, {sum(placed.values()):.0f} um2 "
            f"with scan flops (+{scan_growth - 1:.1%}), {total * (1 + growth):.0f} um2 expected routed "
            f"(+{growth:.1%})")

# Width from the SRAM and its side channels
core_w = plan.snap_up(sram_w + 2 * plan.number("side_channel"), site)
sram_x = margin + plan.snap_down((core_w - sram_w) / 2, site)

# Rows of an SRAM pair, back to back
pair_offset = round((sram_h + plan.number("sram_pair_gap")) / row)
pair_rows = math.ceil((pair_offset * row + sram_h + halo) / row)

# Height for the routed utilization over the core less the SRAMs
target = plan.number("routed_utilization")
core_h = (total * (1 + growth) / target + 4 * sram_area) / core_w
logic_rows = math.ceil(core_h / row) - 2 * pair_rows

# Split the logic rows by cell area, keeping every band under the limit
shares = {name: logic_rows * area[name] / total for name in area}
rows = {name: max(4, math.floor(share)) for name, share in shares.items()}
for name in sorted(shares, key=lambda n: shares[n] - rows[n], reverse=True):
    if sum(rows.values()) >= logic_rows:
        break
    rows[name] += 1


def band_utilization(name):
    return area[name] * (1 + growth) / (core_w * rows[name] * row)


limit = plan.number("band_limit")
for name in rows:
    while band_utilization(name) > limit:
        rows[name] += 1
for name, extra in plan.pairs("band_extra_rows"):
    rows[name] += int(extra[0])

# Lay the bands out south to north
total_rows = sum(rows.values()) + 2 * pair_rows
core_h = total_rows * row
die_w = core_w + 2 * margin
die_h = core_h + 2 * margin
plan.make_die(die_w, die_h, margin)
plan.report(f"die               {die_w:.2f} x {die_h:.2f} um")
plan.report(f"core              {core_w:.2f} x {core_h:.2f} um, {total_rows} rows, "
            f"side channels {sram_x - margin:.2f} and {core_w - (sram_x - margin) - sram_w:.2f} um")

y = margin
names = [name for name, _ in bands]
clearances = {name: float(value[0]) for name, value in plan.pairs("pin_edge_clearance")}
sram_index = 0
band_spans = {}
gaps = []
for position, name in enumerate(names):
    if name in rows:
        band_spans[name] = (y, y + rows[name] * row)
        y += rows[name] * row
        continue
    inst = srams[sram_index]
    sram_index += 1
    faces_south = position > 0 and names[position - 1] in rows
    orient = "R0" if faces_south == pins_at_bottom else "MX"
    plan.place_macro(inst, sram_x, y, orient)
    plan.report(f"{name:<18}{plain_name(inst)} at ({sram_x:.2f}, {y:.2f}) {orient}, "
                f"pins face {'south' if faces_south else 'north'}")
    faced = names[position - 1] if faces_south else names[position + 1] if position + 1 < len(names) else ""
    if faced in clearances:
        edge = y if faces_south else y + sram_h
        span = (edge - clearances[faced], edge) if faces_south else (edge, edge + clearances[faced])
        odb.dbBlockage_create(block, *[plan.to_dbu(value) for value in
                                       (sram_x - halo, span[0], sram_x + sram_w + halo, span[1])])
        plan.report(f"pin edge          {clearances[faced]:.2f} um kept clear of cells in band {faced}")
    first_of_pair = position + 1 < len(names) and names[position + 1] not in rows
    if first_of_pair:
        # No logic between the SRAMs of a pair
        top = y + sram_h
        y += pair_offset * row
        gap = (sram_x - halo, top, sram_x + sram_w + halo, y)
        gaps.append(gap)
        odb.dbBlockage_create(block, *[plan.to_dbu(value) for value in gap])
        plan.report(f"pair gap          {y - top:.2f} um, blocked")
    else:
        y += (pair_rows - pair_offset) * row

# Report the bands
used = total * (1 + growth)
free = core_w * core_h - 4 * sram_area
plan.report(f"utilization       {sum(placed.values()) / free:.1%} with scan flops, {used / free:.1%} expected routed")
plan.report("band  rows  y from   y to      cells um2  share  band util routed")
for name in rows:
    low, high = band_spans[name]
    plan.report(f"{name:<5} {rows[name]:>4}  {low:>7.2f}  {high:>7.2f}  {area[name]:>9.0f}  "
                f"{area[name] / total:>5.1%}  {band_utilization(name):>6.1%}")

# Remove rows under the SRAMs and their halo
plan.tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# Remove rows between the SRAMs of a pair too, whose rails would leave the
# power grid a channel to repair
for gap in gaps:
    plan.remove_rows(gap)

# Place the ports
centre = die_w / 2
pitch = plan.number("pin_pitch")
layers = plan.words("pin_layers")
for edge in ("south", "north"):
    bterms = plan.ports(plan.words(f"{edge}_pins"))
    start, end = plan.place_ports(bterms, edge, centre, pitch, layers)
    plan.report(f"{edge} pins       {len(bterms)} from x {start:.2f} to {end:.2f} on {', '.join(layers)}")
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not any(
                pin.getPlacementStatus() != "NONE" for pin in bterm.getBPins())]
if unplaced:
    raise RuntimeError(f"ports without a place: {' '.join(unplaced)}")

plan.write("floorplan")
progress("floorplan done")
