"""GDS of the routed block: the DEF's wires merged with the cells' and macros' layouts."""

import os
import sys

import klayout.db as db

views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macro = "RM_IHPSG13_1P_512x64_c2_bm_bist"
def_file, gds_file = sys.argv[1], sys.argv[2]

# Read the DEF with the same LEF views as the layout, mapped to the kit's GDS layers
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(views, "sg13g2.map")
lefdef.lef_files = [os.path.join(views, "lef", name)
                    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", macro + ".lef")]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
layout = db.Layout()
print(f"finish: reading {def_file}", flush=True)
layout.read(def_file, options)
top = layout.top_cell()

# Replace the abstract cells with their layouts
for gds in (os.path.join(views, "gds", "sg13g2_stdcell.gds"), os.path.join(views, "gds", macro + ".gds")):
    print(f"finish: merging {os.path.basename(gds)}", flush=True)
    layout.read(gds)

# Refuse a placed cell that is still empty, which would reach DRC and LVS as a hole
used = {instance.cell.name for instance in top.each_inst()}
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    sys.exit(f"finish: cells without a layout: {', '.join(empty[:10])}")

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(gds_file)
print(f"finish: wrote {gds_file}, {len(used)} cells", flush=True)
