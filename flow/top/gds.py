import os
import sys

import pya

# Run as: klayout -zz -r flow/top/gds.py -rd def=ROUTED.def -rd out=FINAL.gds [-rd channel_gds=FILE]
# Paths come from make and the environment (PLATFORM_DIR, ASAP7_USE_VT, CHANNEL_LEF).
def_file = globals().get("def")
out_file = globals().get("out")
channel_gds = globals().get("channel_gds", "")
if not def_file or not out_file:
    raise RuntimeError("gds: give -rd def=ROUTED.def -rd out=FINAL.gds")

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
flavours = [vt.replace("VT", "") for vt in os.environ.get("ASAP7_USE_VT", "LVT RVT SLVT").split()]
channel_lef = os.environ.get("CHANNEL_LEF", "build/msrx_channel/final/msrx_channel.lef")

# READ THE ROUTED TOP
# Every macro is first drawn from its LEF, so that a cell without a GDS shows as its abstract.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in flavours
] + [os.path.abspath(channel_lef)]
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("GDS %s read, top cell %s" % (def_file, top.name))

# MERGE CELL LAYOUTS
# Each cell's abstract is replaced by the cell's own layout.
sources = [os.path.join(platform, "gds/asap7sc7p5t_28_%s_220121a.gds" % flavour) for flavour in flavours]
if channel_gds and os.path.exists(channel_gds):
    sources.append(channel_gds)
    channel_source = channel_gds
else:
    channel_source = None

used = set(layout.cell(index).name for index in top.each_child_cell())
merged = {}
for source in sources:
    library = pya.Layout()
    library.read(source)
    for cell in library.each_cell():
        if cell.name in used and cell.name not in merged:
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            merged[cell.name] = source
    print("GDS %s: %d cells taken" % (source, sum(1 for name in merged.values() if name == source)))

missing = sorted(name for name in used if name not in merged and not name.startswith("VIA")
                 and name != "msrx_channel")
if missing:
    print("GDS no layout for %d cells: %s" % (len(missing), " ".join(missing[:20])))
    sys.exit(1)

if channel_source:
    print("GDS msrx_channel from %s" % channel_source)
else:
    print("GDS msrx_channel has no layout yet and stands as its LEF abstract (pins and outline)")

layout.write(out_file)
print("GDS wrote %s with %d cells" % (out_file, layout.cells()))
