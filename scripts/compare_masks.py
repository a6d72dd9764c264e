import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print("masks: " + message, file=sys.stderr)
    sys.exit(1)


# layer names
def layer_names(platform):
    names = {}
    try:
        properties = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyp"))
        technology = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyt"))
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read the layer map: %s" % error)

    for node in properties.iter():
        source = re.match(r"(\d+)/(\d+)@", node.findtext("source") or "")
        words = (node.findtext("name") or "").split()
        if source and len(words) > 3:
            names[(int(source.group(1)), int(source.group(2)))] = ".".join(words[3:])

    # the DEF reader's map adds the outline and the label layers that the stream writes
    mapping = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping):
        names.setdefault((int(layer), int(datatype)), name)

    if not names:
        fail("no layer names in " + platform)
    return names


# V0 joins LIG and LISD to M1, and the design rule manual lists it with them as a middle-of-line
# mask (table 2.2.1) while the back end starts at M1. it is therefore a base layer, and the
# router never draws it.
def layer_kind(name):
    if name is None:
        return "unclassified"
    if re.fullmatch(r"[MV][1-9]", name.split(".")[0]):
        return "metal"
    return "base"


def read_top(path):
    if not os.path.isfile(path):
        fail("no file " + path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


if len(sys.argv) != 3:
    fail("usage: compare_masks.py OLD.gds NEW.gds")
old, old_top = read_top(sys.argv[1])
new, new_top = read_top(sys.argv[2])
names = layer_names(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# layers and tiles touched by the change
# the hierarchical diff only names the layers and the tiles to compare, because cells with
# the same shapes and instances draw the same geometry in both files. a change inside a
# child cell can show wherever that cell is placed, so it touches every tile.
tile = 5.0
grid = round(tile / old.dbu)
whole_die = (old_top.dbbox() + new_top.dbbox()).to_itype(old.dbu)
layers = sorted({(info.layer, info.datatype) for layout in (old, new) for info in layout.layer_infos()})
changed = set()
touched = set()
current = {}
cell_layers = {}


def touch(box):
    if not current["top"]:
        box = whole_die
    for column in range(box.left // grid, box.right // grid + 1):
        for row in range(box.bottom // grid, box.top // grid + 1):
            touched.add((column, row))


def begin_cell(cell_old, cell_new):
    current["top"] = cell_old.cell_index() == old_top.cell_index()


def begin_layer(info, index_old, index_new):
    current["layer"] = (info.layer, info.datatype)


def shape_only(shape, properties):
    changed.add(current["layer"])
    touch(shape.bbox())


def instance_only(layout):
    def note(instance, properties):
        cell = instance.cell_index
        if (layout, cell) not in cell_layers:
            infos = [layout.get_info(index) for index in layout.layer_indexes() if not layout.cell(cell).bbox(index).empty()]
            cell_layers[(layout, cell)] = [(info.layer, info.datatype) for info in infos]
        changed.update(cell_layers[(layout, cell)])
        touch(instance.bbox(layout))
    return note


if old.dbu == new.dbu:
    diff = db.LayoutDiff()
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for kind in ("polygon", "box", "path"):
        getattr(diff, "on_%s_in_a_only" % kind)(shape_only)
        getattr(diff, "on_%s_in_b_only" % kind)(shape_only)
    diff.on_instance_in_a_only(instance_only(old))
    diff.on_instance_in_b_only(instance_only(new))
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers
    diff.compare(old_top, new_top, flags)
else:
    changed.update(layers)
    current["top"] = False
    touch(whole_die)

# XOR of the flat geometry
# the tiles line up with the grid of touched tiles, and each marker box stays one unit
# inside its tile so that it does not touch the neighbours. texts are left out, as they
# make no mask.
markers = db.Region([db.Box(column * grid + 1, row * grid + 1, (column + 1) * grid - 1, (row + 1) * grid - 1)
                     for column, row in touched])
processor = db.TilingProcessor()
processor.threads = 4
processor.dbu = old.dbu
processor.tile_size(tile, tile)
processor.tile_origin(whole_die.left // grid * tile, whole_die.bottom // grid * tile)
processor.tiles(whole_die.right // grid - whole_die.left // grid + 1, whole_die.top // grid - whole_die.bottom // grid + 1)
processor.input("touched", markers)
inputs = []
results = {}
for number, key in enumerate(layers):
    if key not in changed:
        continue
    for layout, top in ((old, old_top), (new, new_top)):
        index = layout.find_layer(*key)
        inputs.append(db.Region() if index is None else top.begin_shapes_rec(index))
    processor.input("old%d" % number, inputs[-2])
    processor.input("new%d" % number, inputs[-1])
    results[key] = db.Region()
    processor.output("xor%d" % number, results[key])
    processor.queue("_output(xor%d, touched.is_empty ? touched : old%d ^ new%d)" % (number, number, number))
if results:
    processor.execute("mask comparison")

# report
differing = []
for key in layers:
    if key not in results or results[key].is_empty():
        continue
    merged = results[key].merged()
    kind = layer_kind(names.get(key))
    differing.append(kind)
    print("masks differ %d/%d %s %s %.6f um2 %d polygons"
          % (key[0], key[1], names.get(key, "unnamed"), kind, merged.area() * old.dbu * old.dbu, merged.count()))

base = differing.count("base")
unclassified = differing.count("unclassified")
summary = "masks: %d layers differ, %d base" % (len(differing), base)
if unclassified:
    summary += ", %d unclassified" % unclassified
print(summary)
if base or unclassified:
    print("masks: BASE LAYERS DIFFER")
    sys.exit(1)
print("masks: metal-only")
