import sys

import pya


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


# READER SETTINGS
# The layer map and DEF options come from the platform's technology file.
# Its LEF paths would count from the DEF's folder, so every LEF is named
# here by its full path.
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef] + lefs.split()

# Standard cells come from the kit's GDS, as instances under their own names
cell_libraries = []
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    cell_libraries.append(library)
lefdef.macro_layouts = cell_libraries
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)

# CHECKS
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top:
    fail(f"top cells {[cell.name for cell in tops]}, expected {top}")
allowed_empty = set(empty_cells.split())
empty = []
used = set()
for index in tops[0].each_child_cell():
    cell = layout.cell(index)
    used.add(cell.name)
    if cell.is_ghost_cell() or cell.bbox().empty() or cell.is_empty():
        if cell.name not in allowed_empty:
            empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells without layout: {sorted(empty)[:10]}")
missing = allowed_empty - used
print(f"cells: {len(used)} masters, empty by design: {sorted(allowed_empty & used)}")
if missing:
    print(f"empty cells not used here: {sorted(missing)}")

layout.write(gds_file)
print(f"wrote {gds_file}")
