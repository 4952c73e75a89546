import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
VTS = ["L", "R", "SL"]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", action="append", default=[], help="macro LEF, after the kit's")
parser.add_argument("--gds", action="append", default=[], help="macro GDS to merge")
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF AND DEF
# The DEF is read with absolute LEF paths, so that vias and cells resolve wherever it lies.
tech = db.Technology()
tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS] + \
    [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"flow_gds: {args.top} is not in {args.def_file}")

# MERGE
# Every cell but the top and the DEF's own vias is cleared, then filled from the cell and macro GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VTS] + args.gds:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(layout.cell(args.top))

# CHECKS
errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"flow_gds: {errors} errors")

result.write(args.out)
print(f"wrote {args.out} with {result.cells()} cells")
