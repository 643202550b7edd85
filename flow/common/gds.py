# GDS of a routed level from its DEF and the layouts of its cells
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# LEFs by full path, since the technology's own paths count from the DEF's
# folder and a miss only loses the vias with a warning
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Cells come from their GDS alone, never from LEF geometry, so a cell without
# a layout stays empty and is caught below.
config.macro_layout_files = cells.split()
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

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
layout.write(out, technology.save_layout_options)
