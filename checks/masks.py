# ==============================================================================
# masks.py : masks that a metal-only change altered
# ==============================================================================

# Run in KLayout: klayout -zz -r checks/masks.py -rd base=A.gds -rd eco=B.gds
#   -rd map=LAYER.map -rd allowed="Metal1 Via1 ..." [-rd out=REPORT]
#
# Cells are compared as placed instances of the top cell and each library
# cell by its own shapes, and the top cell's own shapes layer by layer. A
# mask changes where a shape or a placed cell differs; a placed cell adds
# every layer of that cell. The check fails when a mask outside the allowed
# list changed, or a cell was added, removed or moved.

import sys
import klayout.db as db

names = {}
for line in open(map):
    fields = line.split()
    if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit():
        continue
    key = (int(fields[2]), int(fields[3]))
    if key not in names or "NET" in fields[1]:
        names[key] = fields[0]


def layer_name(info):
    return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        print(f"FAIL: {path} has {len(top)} top cells")
        sys.exit(1)
    return layout, top[0]


def placements(layout, top):
    found = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        key = (cell.name, str(instance.dcplx_trans), instance.size() if instance.is_regular_array() else 1)
        found[key] = found.get(key, 0) + 1
    return found


def own_shapes(layout, top):
    found = {}
    for index in layout.layer_indexes():
        region = db.Region(top.shapes(index))
        texts = sorted((shape.text.string, shape.text.x, shape.text.y)
                       for shape in top.shapes(index).each() if shape.is_text())
        found[layer_name(layout.get_info(index))] = (region, texts)
    return found


def cell_layers(layout, name):
    cell = layout.cell(name)
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            layers.add(layer_name(layout.get_info(index)))
    return layers


base_layout, base_top = load(base)
eco_layout, eco_top = load(eco)
allowed_masks = set(allowed.split())
changed = {}
faults = []

# Placed cells
base_places = placements(base_layout, base_top)
eco_places = placements(eco_layout, eco_top)
for key in set(base_places) | set(eco_places):
    if base_places.get(key, 0) == eco_places.get(key, 0):
        continue
    name = key[0]
    layout = eco_layout if eco_layout.has_cell(name) else base_layout
    for mask in cell_layers(layout, name):
        changed[mask] = changed.get(mask, 0) + 1
    if name.startswith(("sg13g2_", "RM_")):
        faults.append(f"cell {name} at {key[1]} added, removed or moved")

# Library cells drawn differently
for cell in base_layout.each_cell():
    if cell.cell_index() == base_top.cell_index() or not eco_layout.has_cell(cell.name):
        continue
    other = eco_layout.cell(cell.name)
    for index in base_layout.layer_indexes():
        info = base_layout.get_info(index)
        other_index = eco_layout.find_layer(info)
        mine = db.Region(cell.shapes(index))
        theirs = db.Region(other.shapes(other_index)) if other_index is not None else db.Region()
        if not (mine ^ theirs).is_empty():
            faults.append(f"cell {cell.name} drawn differently on {layer_name(info)}")

# Top cell's own shapes
base_shapes = own_shapes(base_layout, base_top)
eco_shapes = own_shapes(eco_layout, eco_top)
for mask in sorted(set(base_shapes) | set(eco_shapes)):
    mine = base_shapes.get(mask, (db.Region(), []))
    theirs = eco_shapes.get(mask, (db.Region(), []))
    difference = mine[0] ^ theirs[0]
    if not difference.is_empty() or mine[1] != theirs[1]:
        changed[mask] = changed.get(mask, 0) + difference.count() + (mine[1] != theirs[1])

for mask in sorted(changed):
    if mask not in allowed_masks:
        faults.append(f"mask {mask} changed ({changed[mask]} differences)")

lines = [f"{mask:12s} {changed[mask]:8d}" for mask in sorted(changed)]
report = "masks changed, with the count of differing shapes or placed vias:\n" + "\n".join(lines) + "\n"
if "out" in dir() and out:
    open(out, "w").write(report)
print(report, end="")
for fault in faults[:20]:
    print("FAIL: " + fault)
if faults:
    print(f"CHECK masks FAIL {len(faults)} faults")
    sys.exit(1)
print(f"CHECK masks PASS {len(changed)} masks changed, all of them allowed: {' '.join(sorted(changed))}")
