import os
import re
import sys
import pya


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# the platform's layer map, with the views given by full path so that the
# vias do not depend on the folder of the DEF
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.environ["STAGE_DEF"], options)
top = layout.top_cell()

# cell layouts fill the cells of the same name, which stay instances
for path in os.environ["GDS_FILES"].split():
    layout.read(path)

# the libraries' other cells are dropped, with what only they use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = []
for cell in top.each_child_cell():
    cell = layout.cell(cell)
    if cell.is_empty():
        empty.append(cell.name)
missing = [name for name in empty if not re.match(r"fakeram", name)]
if missing:
    fail("cells without a layout: " + " ".join(sorted(missing)))

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top.name]:
    fail("more than one top cell: " + " ".join(top_cells))

# no date in the library header, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.environ["STAGE_GDS"], save_options)
print("macros without a layout (black boxes): " + " ".join(sorted(empty)))
print("wrote %s, top cell %s, %d cells" % (os.environ["STAGE_GDS"], top.name, layout.cells()))
