# Mask layers that differ between two layouts

import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# Name the layers from the flow's stream map
def layer_names(path):
    names = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
                names.setdefault((int(fields[2]), int(fields[3])), fields[0])
    return names


before_path, after_path, map_path = sys.argv[1], sys.argv[2], sys.argv[3]
names = layer_names(map_path)
before = load(before_path)
after = load(after_path)
print(f"masks: {before_path} against {after_path}")

# Compare every drawn layer, hierarchically
store = db.DeepShapeStore()
layers = {(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()}
changed = 0
for number, datatype in sorted(layers):
    regions = []
    for layout in (before, after):
        index = layout.find_layer(number, datatype)
        if index is None:
            regions.append(db.Region())
            continue
        regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * before.dbu * before.dbu
    label = f"{names.get((number, datatype), '?')} {number}/{datatype}"
    if difference.is_empty():
        print(f"masks: {label} same")
        continue
    changed += 1
    box = difference.bbox()
    print(f"masks: {label} differs, {difference.count()} polygons, {area:.3f} um2, "
          f"within ({box.left * before.dbu:.2f}, {box.bottom * before.dbu:.2f}) to "
          f"({box.right * before.dbu:.2f}, {box.top * before.dbu:.2f})")
print(f"masks: {changed} of {len(layers)} layers differ")
