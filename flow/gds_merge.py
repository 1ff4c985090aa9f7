import glob
import os
import re
import sys

import pya

# Variables come from klayout -rd: def_file, out, platform, empty (cells that may have no layout).
platform = os.path.abspath(platform)

# READ THE LAYOUT
# The platform's technology gives the layer map; its LEF paths are relative, so they are set here.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef")
         for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that the DEF places takes its layout from the kit's GDS; the DEF's own shapes stay, and so
# do its vias, which the reader makes into cells named VIA_*. A cell without layout is left empty
# rather than holding its LEF abstract, whose obstructions would cover its pins.
library = pya.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library.read(path)
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = []
for name in sorted(placed):
    if name.startswith("VIA_"):
        continue
    cell = layout.cell(name)
    source = library.cell(name)
    cell.clear()
    if source is None:
        if not re.fullmatch(empty, name):
            missing.append(name)
        continue
    cell.copy_tree(source)
if missing:
    print("gds_merge: no layout for " + " ".join(missing))
    sys.exit(1)

# WRITE
layout.write(out)
print(f"gds_merge: {out}, {len(placed)} cells, {sum(1 for _ in top.each_inst())} instances")
