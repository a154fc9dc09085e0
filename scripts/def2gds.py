# ============================================================================
# def2gds.py : merge a routed DEF with the cell layouts
# ============================================================================
#
# Run in KLayout: klayout -zz -r scripts/def2gds.py -rd tech=LYT -rd def=DEF
#   -rd lefs="LEF ..." -rd gds="GDS ..." -rd top=NAME -rd out=GDS
#
# The technology file gives the layer map, and the LEF files are named with
# full paths here, because the file's own paths count from the DEF's folder.
# Cells without a layout of their own (the fake memories) stay empty.

import sys

import pya

arguments = dict(globals())
tech_file = arguments["tech"]
def_file = arguments["def"]
lef_files = arguments["lefs"].split()
gds_files = arguments["gds"].split()
top_name = arguments["top"]
out_file = arguments["out"]

technology = pya.Technology()
technology.load(tech_file)

options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

cells = pya.LoadLayoutOptions()
cells.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in gds_files:
    layout.read(path, cells)

top = layout.cell(top_name)
if top is None:
    sys.exit(f"def2gds: no cell {top_name} in {def_file}")

for index in sorted(top.each_child_cell(), key=lambda index: layout.cell(index).name):
    if layout.cell(index).is_empty():
        print(f"def2gds: {layout.cell(index).name} has no layout")

top.write(out_file)
