import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# TECHNOLOGY
# The platform's .lyt gives the layer map. Its LEF paths count from the DEF's folder, so the LEFs are named here
# by absolute path instead, or the vias would be lost with only a warning.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_64x64.lef")]
options.lefdef_config.lef_files = lefs + [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

# LAYOUT FROM THE DEF
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"no cell {args.design} in {args.def_file}")

# Every cell but the top and the vias is emptied and then filled from its GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
# A hardened block's GDS comes first and brings its own copies of the kit's cells. The kit's files follow and
# replace every cell of the same name, so that each cell is drawn once, exactly as the kit draws it.
for path in args.gds:
    layout.read(path)
kit_options = db.LoadLayoutOptions()
kit_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"), kit_options)

# CHECKS
# The kit's memories have no layout and stay as empty abstract cells, to be judged by their LEF.
abstract = re.compile(r"^(fakeram_256x128|fakeregfile_64x64)$")
output = db.Layout()
output.dbu = layout.dbu
out_top = output.create_cell(args.design)
out_top.copy_tree(top)
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not abstract.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != out_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

output.write(args.out)
print(f"wrote {args.out}: {sum(1 for _ in output.each_cell())} cells")
