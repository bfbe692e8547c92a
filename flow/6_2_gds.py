# GDS of a routed DEF, with the kit's cell layouts placed as instances
#
#   klayout -zz -r flow/6_2_gds.py -rd def_file=IN.def -rd gds_file=OUT.gds -rd platform_dir=DIR

import glob
import os

import klayout.db as db

# Layer map and reader settings of the platform. Its LEF paths are relative
# to the folder that it is read from, so they are given here in full, or the
# GDS loses every via that the technology LEF defines.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False
config.lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform_dir, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128")]

# Cells come from their own GDS, never from LEF geometry. The SRAMs have no
# layout in the kit and stay empty cells of the right name (black boxes).
cell_layouts = []
for path in sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    cell_layout = db.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2
black_boxes = {"fakeram_256x64", "fakeram_256x128"}

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed cell must have its layout, but the black boxes
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.bbox().empty() and cell.name not in black_boxes:
        empty.add(cell.name)
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)))

layout.write(gds_file)
print("Wrote %s: %d instances in %s, %d cells" % (gds_file, top.child_instances(), top.name, layout.cells()))
