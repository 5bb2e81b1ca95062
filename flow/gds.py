# GDS from the final DEF

import argparse
import os
import re
import sys
import time
import tkinter

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
args = parser.parse_args()


def progress(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", flush=True)


# Take the views from the flow's settings
settings = tkinter.Tcl()
settings.eval(f"set env(FLOW_HOME) {{{os.environ['FLOW_HOME']}}}")
settings.eval(f"set env(PDK_ROOT) {{{os.environ['PDK_ROOT']}}}")
settings.eval("source flow/config/kit.tcl")
settings.eval(f"source flow/config/{os.environ['LEVEL']}.tcl")
platform = settings.eval("set platform")
lefs = [settings.eval("set tech_lef"), settings.eval("set cell_lef")]
lefs += settings.eval("join $macro_lefs \\n").split("\n")
streams = [settings.eval("set cell_gds")] + settings.eval("join $macro_gds \\n").split("\n")
empty_allowed = re.compile(settings.eval("set gds_empty_allowed"))
lefs = [os.path.abspath(lef) for lef in lefs]
streams = [os.path.abspath(stream) for stream in streams]
for path in lefs + streams:
    if not os.path.exists(path):
        raise FileNotFoundError(path)

# Read the DEF with the kit's layer map and every LEF named here, since the
# technology file would look for LEFs beside the DEF and drop the vias quietly
technology = kdb.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = kdb.Layout()
progress(f"read {args.def_file}")
layout.read(args.def_file, options)
top_name = os.environ["LEVEL"]
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {args.def_file}")

# Empty the cells that the LEFs drew, except the vias, so the streams fill them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# Fill each cell from the first stream that has it
merge = kdb.LoadLayoutOptions()
merge.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
for stream in streams:
    progress(f"merge {stream}")
    layout.read(stream, merge)

# Keep the top cell's tree only, and fail on a cell left empty
final = kdb.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(top)
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not empty_allowed.match(cell.name)]
if empty:
    sys.exit(f"gds: {len(empty)} cells without a layout, first {', '.join(sorted(empty)[:10])}")
orphans = [cell.name for cell in final.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"gds: orphan cells {', '.join(orphans[:10])}")
final.write(args.gds_file)
progress(f"wrote {args.gds_file}, {final.cells()} cells")
