# =============================================================================
# merge_gds.py -- final GDS from the routed DEF and the cells' GDS
# =============================================================================

import fnmatch
import os
import sys

import pya

def_file = os.path.abspath(design_def)
lef_files = [os.path.abspath(name) for name in lefs.split()]
gds_files = [os.path.abspath(name) for name in gds.split()]
empty_patterns = empty.split()

# ----------------------------------------------------------------- technology
# The .lyt names its LEF relative to the DEF's folder, so the LEF are given
# here with absolute paths to keep the vias when the DEF lies elsewhere.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

# ----------------------------------------------------------------- routed design
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------- cell layouts
cells = pya.Layout()
for name in gds_files:
    cells.read(name)

# Vias of the DEF come as cells of their own and stay as they are. Every
# LEF macro needs a layout, unless it is named as empty. The reader fills
# each macro cell with its LEF abstract (pins and obstructions); that is no
# layout, so it is cleared in every cell. A cell named as empty (the SRAM,
# whose abstract is all the kit gives) stays an empty black box, to be
# replaced by the memory's own layout at integration.
macros = set()
for name in lef_files:
    with open(name) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])

missing = []
replaced = 0
emptied = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    cell.clear()
    source = cells.cell(cell.name)
    if source is None:
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_patterns):
            emptied += 1
        else:
            missing.append(cell.name)
        continue
    cell.copy_tree(source)
    replaced += 1

if missing:
    print("merge_gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# ----------------------------------------------------------------- write
# The top cell takes the design's name, as the database has it.
layout.write(out)
print(f"merge_gds: {replaced} cells from GDS, {emptied} left empty, {top.name} written to {out}")
