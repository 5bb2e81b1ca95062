# Layout picture

import argparse
import os
import time
import tkinter

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--mark", help="file of instance names, one a line, drawn in magenta and 4 um larger "
                    "than they are, so that single cells show at the picture's scale")
args = parser.parse_args()
marked = set()
if args.mark:
    with open(args.mark) as names:
        # DEF escapes brackets with a backslash, which the reader drops
        marked = {line.strip().replace("\\", "") for line in names if line.strip()}
    if not marked:
        raise SystemExit(f"picture: no instance named in {args.mark}")

# Take the views from the flow's settings
settings = tkinter.Tcl()
settings.eval(f"set env(FLOW_HOME) {{{os.environ['FLOW_HOME']}}}")
settings.eval(f"set env(PDK_ROOT) {{{os.environ['PDK_ROOT']}}}")
settings.eval("source flow/config/kit.tcl")
settings.eval(f"source flow/config/{os.environ['LEVEL']}.tcl")
lefs = [settings.eval("set tech_lef"), settings.eval("set cell_lef")]
lefs += settings.eval("join $macro_lefs \\n").split("\n")
lefs = [os.path.abspath(lef) for lef in lefs]
for lef in lefs:
    if not os.path.exists(lef):
        raise FileNotFoundError(lef)

# Read the cells as outlines, the macros and pins, and the top supply straps
print(f"{time.strftime('%H:%M:%S')} picture of {args.def_file}", flush=True)
options = kdb.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_routing = False
lefdef.produce_obstructions = False
lefdef.produce_lef_pins = False
lefdef.produce_via_geometry = False
lefdef.produce_blockages = False
lefdef.produce_inst_names = bool(marked)
view = klay.LayoutView()
view.load_layout(args.def_file, options, True)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Colour by kind: cells, pins, and the straps of the two top metals
style = {"OUTLINE": ("#3060c0", 0), "Metal2.PIN": ("#d02020", 0), "Metal4.PIN": ("#d02020", 0), "TopMetal1": ("#e0a000", 5),
         "TopMetal2": ("#20a020", 5), "PLACEMENT_BLK": ("#808080", 9)}
view.clear_layers()
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# The die outline shares the layer of the cell outlines: draw it as a frame
outline = next(index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE")
die = layout.layer(kdb.LayerInfo(999, 0, "DIE"))
for shape in top.shapes(outline).each():
    top.shapes(die).insert(shape)
top.shapes(outline).clear()

# Draw the macros on a layer of their own
macro_names = {os.path.splitext(os.path.basename(lef))[0] for lef in lefs[2:]}
macro_layer = layout.layer(kdb.LayerInfo(998, 0, "MACRO"))
for cell in layout.each_cell():
    if cell.name in macro_names:
        cell.shapes(macro_layer).insert(cell.shapes(outline))
        cell.shapes(outline).clear()

    # Leave the filler cells out, so that the routed picture shows the logic
    elif cell.name.startswith("sg13g2_fill"):
        cell.shapes(outline).clear()

# Marked cells on a layer of their own, each grown by 2 um a side
if marked:
    mark_layer = layout.layer(kdb.LayerInfo(997, 0, "MARK"))
    grow = round(2.0 / layout.dbu)
    found = 0
    for inst in top.each_inst():
        # The reader keeps the DEF name as the instance's only property
        if any(value in marked for value in inst.properties().values()):
            top.shapes(mark_layer).insert(inst.bbox().enlarged(grow, grow))
            found += 1
    if found != len(marked):
        raise SystemExit(f"picture: {found} of the {len(marked)} marked instances found in {args.def_file}")
    style["MARK"] = ("#e000e0", 0)

# Flatten, so that no cell frame or name is drawn
top.flatten(True)
style["DIE"] = ("#000000", 1)
style["MACRO"] = ("#9098a8", 0)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    key = next((k for k in style if name.startswith(k) or name.endswith(k)), None)
    if key is None:
        continue
    props = klay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = props.frame_color = int(style[key][0][1:], 16)
    props.dither_pattern = style[key][1]
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

# Keep the picture's aspect to the die
box = view.active_cellview().cell.dbbox()
height = max(200, round(args.width * box.height() / box.width()))
view.save_image(args.png_file, args.width, height)
print(f"{time.strftime('%H:%M:%S')} wrote {args.png_file}, {args.width} x {height} px", flush=True)
