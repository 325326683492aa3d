import glob
import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
memories = ["fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64"]

# reader settings from the platform's technology
# the LEF paths are given in full, since the technology's own paths count from the DEF's folder
# and the vias would be lost without them.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefdef.lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefdef.lef_files += [os.path.join(platform, "lef", name + ".lef") for name in memories]
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

# routed block
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# cell layouts
# every library cell arrives as an empty cell and is filled by the library's GDS. The memories
# have no layout in the kit and stay empty, as black boxes.
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for path in cell_gds:
    layout.read(path)

used = set(top.called_cells())
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

empty = sorted(layout.cell(index).name for index in used
               if layout.cell(index).is_empty() and layout.cell(index).child_instances() == 0)
missing = [name for name in empty if name not in memories]
if missing:
    sys.exit("gds: no layout for " + ", ".join(missing))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_path, save)
print(f"gds: {top.name} with {len(used)} cells written to {gds_path}; black boxes: {', '.join(empty)}")
