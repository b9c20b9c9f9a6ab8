# GDS of the routed top, for klayout -zz -r: the DEF with the kit's cell layouts and each bank's own GDS
#   -rd layout_def=FILE -rd top=NAME -rd gds=FILE -rd lefs="FILE ..." -rd cells="FILE ..."
#   -rd blocks="NAME=FILE ..." -rd black_boxes=REGEX
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# LEF files by their full paths, since the technology file names them relative to the flow's folder and a
# DEF read from elsewhere would lose its vias with only a warning.
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"stream: no cell {top} in {layout_def}")

# Cells made from LEF abstracts are emptied and filled from the kit's layouts. The vias that the DEF
# reader drew are kept.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# Each hardened block comes in as a cell of its own, from its own GDS. Its abstract is renamed out of the
# way first. The block's other cells are kit cells and vias: a name that is already here has the same
# layout, since via names carry their geometry, so the copy here is kept and the block refers to it.
keep_existing = pya.LoadLayoutOptions()
keep_existing.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for entry in blocks.split():
    name, path = entry.split("=", 1)
    abstract = layout.cell(name)
    if abstract is None:
        sys.exit(f"stream: the design has no block {name}")
    abstract.name = f"{name}__abstract"
    layout.read(path, keep_existing)
    block = layout.cell(name)
    if block is None or block.is_empty():
        sys.exit(f"stream: {path} has no layout of {name}")
    placed = 0
    for instance in list(design.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block.cell_index()
            placed += 1
    layout.delete_cell(abstract.cell_index())
    print(f"stream: {placed} instances of {name} from {path}")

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

result.write(gds)
print(f"stream: {gds} with {sum(1 for _ in result.each_cell())} cells")
