# GDS of a routed level, for klayout -zz -r: the DEF with the kit's cell layouts, in the platform's layers
#   -rd layout_def=FILE -rd top=NAME -rd gds=FILE -rd lefs="FILE ..." -rd cells="FILE ..." -rd black_boxes=REGEX
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# The platform's technology file names its LEF relative to the flow's folder, which would drop every via
# of the DEF with only a warning. The LEF files are given here by their full paths instead.
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"stream: no cell {top} in {layout_def}")

# The cells made from the LEF abstracts are emptied and filled from the kit's layouts. The vias that the
# DEF reader drew are kept.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# Copy the design alone, which leaves behind the kit cells that it does not use.
result = pya.Layout()
result.dbu = layout.dbu
copy = result.create_cell(top)
copy.copy_tree(design)

empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top)
allowed = re.compile(black_boxes)
missing = [name for name in empty if not allowed.fullmatch(name)]
for name in empty:
    print(f"stream: {name} has no layout" + ("" if name in missing else ", kept as a black box"))
if missing:
    sys.exit(f"stream: {len(missing)} cells have no layout")

# No time stamps, so that the same layout always gives the same file.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(gds, save)
print(f"stream: {gds} with {sum(1 for _ in result.each_cell())} cells")
