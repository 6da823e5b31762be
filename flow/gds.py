import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
design = "towanda_lmc"
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]

# LAYER MAP AND LEFS
# The map comes from the kit's technology file. The LEF list is given here
# with full paths, because the technology file's paths count from the DEF's
# folder and a DEF read from elsewhere silently loses its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = ["asap7_tech_1x_201209.lef"]
lefs += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
lefs += ["fakeram_256x128.lef", "fakeram_256x64.lef"]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# Cells from the DEF are emptied and filled again from the kit's GDS. Vias
# that the DEF made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# The SRAMs are abstracts without a drawn layout in the kit, so they stay
# empty and are read as black boxes. Any other empty cell stops the merge.
abstracts = re.compile(r"^fakeram_")
failed = False
for cell in merged.each_cell():
    if cell.is_empty() and not abstracts.match(cell.name):
        print("cell %s has no layout" % cell.name)
        failed = True
    if cell.name != design and cell.parent_cells() == 0:
        print("cell %s is not placed in the top" % cell.name)
        failed = True
if failed:
    sys.exit(1)

merged.write(gds_file)
print("wrote %s with %d cells" % (gds_file, merged.cells()))
