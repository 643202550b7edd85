# GDS of a routed level from its DEF and the layouts of its cells
import os

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# LEFs and layouts by full path, since the reader counts other paths from the
# DEF's folder and a miss only loses the vias with a warning
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False

# Cells come from their GDS alone, never from LEF geometry, so a cell without
# a layout stays empty and is caught below.
config.macro_layout_files = [os.path.abspath(path) for path in cells.split()]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

# Hardened blocks come from their own GDS, which holds the kit's cells too.
# Cells already read are kept, so each cell has one layout, and the block's
# placeholder from the DEF takes the block's layout.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks.split():
    layout.read(os.path.abspath(path), block_options)

# The SRAM macros have no layout in the kit and stay empty cells, black boxes
# placed by name, as the kit's stock blocks leave them.
allowed = set(empty.split())
hollow = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
unexpected = [name for name in hollow if name not in allowed]
if unexpected:
    raise RuntimeError("gds: cells without a layout: " + " ".join(unexpected))
missing = sorted(allowed - set(hollow))
if missing:
    raise RuntimeError("gds: listed as empty but not empty or not used: " + " ".join(missing))

tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError("gds: %d top cells" % len(tops))
print("gds: top %s, %d cells, empty: %s" % (tops[0].name, layout.cells(), " ".join(hollow)))
# No time stamps, so that the same layout gives the same file and the stages
# that read it are not run again.
save_options = technology.save_layout_options
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
