# GDS of the final layout
#   python gds.py TECHNOLOGY.lyt DEF OUTPUT.gds GDS...

import sys
import klayout.db as db

technology_file, def_file, output = sys.argv[1:4]
gds_files = sys.argv[4:]

# Read the DEF with the technology's LEF views, which it finds from the DEF's
# folder, and with an empty cell for every library cell and macro, to be
# filled from their GDS below
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: {top.name} from {def_file}, {layout.cells()} cells")

# Fill the cells from the kit's layouts, and drop the library cells that the
# design does not use
used = {layout.cell(index).name for index in top.called_cells()}
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds_file in gds_files:
    layout.read(gds_file, merge)
    print(f"gds: read {gds_file}")
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.name not in used and cell.is_top():
        cell.prune_cell()
missing = [name for name in sorted(used) if layout.cell(name).is_empty()]
if missing:
    sys.exit(f"gds: no layout for {missing}")

# Copy the top's pin shapes onto the drawing datatype, so that wires that end
# on a pin meet drawn metal
for number in range(68, 73):
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pins))

# Write no time of writing, so that the same DEF gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"gds: wrote {output}, {len(used)} cells used")
