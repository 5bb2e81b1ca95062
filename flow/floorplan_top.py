# Top floorplan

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
channel = plan.number("slice_channel")
halo = plan.number("slice_halo")
growth = plan.number("growth")
line_pitch = plan.number("line_pitch")

# Find the slices, west to east by name
slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "hst_slice"),
                key=plain_name)
if len(slices) != 4:
    raise RuntimeError(f"expected four hst_slice, found {len(slices)}")
slice_w = plan.to_um(slices[0].getMaster().getWidth())
slice_h = plan.to_um(slices[0].getMaster().getHeight())

# Sum the logic of each strip
strips = plan.pairs("strips")
members = plan.group_by_prefix(strips, plan.tcl("set default_strip"))
placed = {name: plan.cell_area(members[name]) for name, _ in strips}
synthesized = odb.dbDoubleProperty.find(block, "synthesized_area").getValue()
scan_growth = sum(placed.values()) / synthesized
# Allow the growth over synthesis, and no less than the repair growth over the scan netlist
growth = max(growth, scan_growth * (1 + plan.number("repair_growth")) - 1)
area = {name: value / scan_growth for name, value in placed.items()}
total = sum(area.values())
plan.report(f"cell area         {total:.0f} um2 synthesized without buffers, {sum(placed.values()):.0f} um2 "
            f"with scan flops (+{scan_growth - 1:.1%}), {total * (1 + growth):.0f} um2 expected routed "
            f"(+{growth:.1%})")

# Width from the slices in a row, strips from their cell area
core_w = plan.snap_up(4 * slice_w + 3 * channel, site)
target = plan.number("strip_utilization")
rows = {name: max(int(plan.number("min_strip_rows")),
                  math.ceil(area[name] * (1 + growth) / target / core_w / row))
        for name, _ in strips}

# Slices on a multiple of the chip line pitch, strips on rows
slice_y = plan.snap_up(margin + rows["south"] * row + halo, line_pitch)
north_row = math.ceil((slice_y + slice_h + halo - margin) / row - 1e-9)
total_rows = round((plan.number("die_height") - 2 * margin) / row)
if abs(total_rows * row + 2 * margin - plan.number("die_height")) > 1e-6:
    raise RuntimeError(f"die height {plan.number('die_height')} um is not a whole number of rows")
rows["north"] = total_rows - north_row
if rows["north"] < int(plan.number("min_strip_rows")):
    raise RuntimeError(f"the north strip gets only {rows['north']} rows inside the fixed outline")
core_h = total_rows * row
die_w = core_w + 2 * margin
die_h = core_h + 2 * margin
plan.make_die(die_w, die_h, margin)
plan.report(f"die               {die_w:.2f} x {die_h:.2f} um, aspect {die_w / die_h:.2f}:1")
plan.report(f"core              {core_w:.2f} x {core_h:.2f} um, {total_rows} rows")

# Place the slices west to east with plain channels between them
spans = []
for index, inst in enumerate(slices):
    x = margin + plan.snap_down(index * (slice_w + channel), site)
    plan.place_macro(inst, x, slice_y, "R0")
    spans.append((x, x + slice_w))
    plan.report(f"slice {index}           {plain_name(inst)} at ({x:.2f}, {slice_y:.2f}) R0")
for (_, west_end), (east_start, _) in zip(spans, spans[1:]):
    gap = (west_end, slice_y - halo, east_start, slice_y + slice_h + halo)
    odb.dbBlockage_create(block, *[plan.to_dbu(value) for value in gap])
    plan.remove_rows(gap)
plan.report(f"channels          {spans[1][0] - spans[0][1]:.2f} um between slices, blocked")

# Report the strips
strip_spans = {"south": (margin, margin + rows["south"] * row),
               "north": (margin + north_row * row, margin + core_h)}
free = core_w * core_h - 4 * slice_w * slice_h
plan.report(f"utilization       {sum(placed.values()) / free:.1%} with scan flops, "
            f"{total * (1 + growth) / free:.1%} expected routed, over the core less the slices")
plan.report("strip  rows  y from   y to      cells um2  util routed")
for name, _ in strips:
    low, high = strip_spans[name]
    plan.report(f"{name:<6} {rows[name]:>4}  {low:>7.2f}  {high:>7.2f}  {area[name]:>9.0f}  "
                f"{area[name] * (1 + growth) / (core_w * rows[name] * row):>6.1%}")

plan.tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# Place the ports
for edge in ("south", "north", "west", "east"):
    bterms = plan.ports(plan.words(f"{edge}_pins"))
    side = edge in ("west", "east")
    pitch = plan.number("side_pin_pitch" if side else "pin_pitch")
    layers = plan.words("side_pin_layers" if side else "pin_layers")
    if side:
        low, high = strip_spans[plan.tcl(f"set {edge}_pin_strip")]
        centre = (low + high) / 2
    else:
        centre = die_w / 2
    start, end = plan.place_ports(bterms, edge, centre, pitch, layers)
    plan.report(f"{edge:<6} pins       {len(bterms)} from {start:.2f} to {end:.2f} on {', '.join(layers)}")
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not any(
                pin.getPlacementStatus() != "NONE" for pin in bterm.getBPins())]
if unplaced:
    raise RuntimeError(f"ports without a place: {' '.join(unplaced)}")

plan.write("floorplan")
progress("floorplan done")
