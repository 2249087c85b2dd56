import os
import sys

import klayout.db as db

design = "grado_dpd"
macros = ["fakeram7_64x28", "fakeram7_128x64", "fakeram_256x64"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1:3]

# the platform's layer map, with every lef named by its full path
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.lef_files = lefs

# placement blockages and regions are no mask layers
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# the cells keep their instances, and their lef outlines give way to the kit's layouts. The srams have no
# layout in the kit and stay empty.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name not in macros]
if empty:
    sys.exit(f"cells without a layout: {', '.join(sorted(empty))}")
orphans = [cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"cells outside {design}: {', '.join(sorted(orphans))}")
stream.write(gds_file)
print(f"{gds_file}: {stream.cells()} cells")
