# ============================================================================
# def2gds.py : merge a routed DEF with the cell layouts
# ============================================================================
#
# Run in KLayout: klayout -zz -r scripts/def2gds.py -rd tech=LYT -rd def=DEF
#   -rd lefs="LEF ..." -rd gds="GDS ..." -rd top=NAME -rd out=GDS
#
# The technology file gives the layer map. The LEF files are made absolute
# here, because the reader counts relative paths from the DEF's folder.
# Cells without a layout of their own (the fake memories) stay empty.

import os
import sys

import pya


# KLayout ends with status 0 on a message passed to sys.exit
def fail(message):
    sys.stderr.write(f"def2gds: {message}\n")
    sys.exit(1)


arguments = dict(globals())
tech_file = arguments["tech"]
def_file = arguments["def"]
lef_files = [os.path.abspath(path) for path in arguments["lefs"].split()]
gds_files = arguments["gds"].split()
top_name = arguments["top"]
out_file = arguments["out"]

# A LEF that the reader cannot find leaves its macros as empty dummies,
# which DEF orientations then place without their offsets
for path in lef_files:
    if not os.path.isfile(path):
        fail(f"no LEF file {path}")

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
    fail(f"no cell {top_name} in {def_file}")

for index in sorted(top.each_child_cell(), key=lambda index: layout.cell(index).name):
    if layout.cell(index).is_empty():
        print(f"def2gds: {layout.cell(index).name} has no layout")

top.write(out_file)
