import os
import sys

import pya


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


design_def = os.path.abspath(def_file)
lef_paths = [os.path.abspath(path) for path in lefs.split()]
gds_paths = [os.path.abspath(path) for path in cell_gds.split()]
# hardened blocks, each a GDS whose top cell is a macro of the DEF
block_paths = [os.path.abspath(path) for path in globals().get("blocks", "").split()]

# the platform's layer map and reader settings, with the LEFs named in
# full: the technology resolves its own LEF paths from the DEF's folder, and a
# DEF streamed from elsewhere then loses its signal vias with warnings only
technology = pya.Technology()
technology.load(os.path.abspath(lyt))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
# the tile's own abstract LEF lies beside its DEF and names the top cell
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(design)
if top is None:
    fail(f"{design_def} holds no cell {design}")

# the DEF reader draws each cell from its LEF: keep the instances and the
# vias, and take the cells' drawn layout from the kit's GDS instead
drawn = set()
for path in gds_paths:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
block_names = []
for path in block_paths:
    library = pya.Layout()
    library.read(path)
    if len(library.top_cells()) != 1:
        fail(f"{path} has more than one top cell")
    block_names.append(library.top_cell().name)
drawn.update(block_names)

# a cell that may stay empty (ALLOW_EMPTY) is cleared too
patterns = [pya.GlobPattern(pattern) for pattern in allow_empty.split()]
used, empty, missing = set(), [], []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        continue
    used.add(cell.name)
    if cell.name not in drawn:
        # match gives the pattern's groups, an empty list when it has none
        if any(pattern.match(cell.name) is not None for pattern in patterns):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
            continue
    cell.clear()
if missing:
    fail(f"{len(missing)} cells have no layout in the kit's GDS: {' '.join(sorted(missing)[:10])}")

for path in gds_paths:
    layout.read(path)

# A block's GDS holds the kit's cells and vias again. Read into the layout
# as it is, they would add their shapes a second time to the cells of the
# same name, so those are skipped and only the block's own cell is filled,
# which a ghost cell always is.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name, path in zip(block_names, block_paths):
    cell = layout.cell(name)
    if cell is None:
        fail(f"{design_def} places no {name}")
    cell.ghost_cell = True
    layout.read(path, block_options)
    if cell.is_empty():
        fail(f"{path} left {name} empty")

# the kit's cells that no instance calls
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

if len(layout.top_cells()) != 1:
    fail("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))

# no time stamps, so that the same DEF streams to the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(os.path.abspath(out), save)
print(f"stream: {out}, {len(used)} cells from {len(gds_paths) + len(block_paths)} GDS files, dbu {layout.dbu} um")
for name, path in zip(block_names, block_paths):
    print(f"stream: {name} from {path}")
for name in sorted(empty):
    print(f"stream: {name} left empty")
