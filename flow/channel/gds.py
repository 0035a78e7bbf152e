import os
import re
import sys

import klayout.db as db

platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
results = os.environ.get("RESULTS_DIR", "build/msrx_channel")
design = "msrx_channel"
flavours = [vt.replace("VT", "") for vt in os.environ.get("ASAP7_USE_VT", "LVT RVT SLVT").split()]

# The memories are abstracts with no layout in the kit, so their cells stay empty.
allowed_empty = re.compile(r"fake(ram|regfile)\w*$")

# READ THE ROUTED DEF
# The technology's LEF paths count from the DEF's folder, so every LEF is named here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
lefs += [os.path.join(platform, "lef", f"{memory}.lef") for memory in ("fakeram7_64x256", "fakeregfile_64x64")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(results, "final.def"), options)
top = layout.cell(design)
if top is None:
    print(f"gds: no cell {design} in the DEF")
    sys.exit(1)

# MERGE THE CELL LAYOUTS
# Cells made from LEF macros are emptied and filled from the kit's GDS. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# CHECKS
errors = 0
for cell in merged.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        errors += 1
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
print(f"GDS {merged.cells()} cells, empty: {' '.join(empty) or 'none'}")
# KLayout's exit code is 0 for sys.exit with a message, so the message is printed first.
if errors:
    print(f"gds: {errors} faults, no GDS written")
    sys.exit(1)

merged.write(os.path.join(results, "final.gds"))
