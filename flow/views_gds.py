import collections
import re
import sys

import klayout.db as db


def read_lef(path):
    size = None
    pins = collections.defaultdict(list)
    pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                break
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin].append((layer, db.DBox(*map(float, words[1:5]))))
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
    return size, pins


# The kit's layer map names each metal's drawing, label and pin layers (M4, M4.LABEL, M4.PIN).
def read_layer_map(path):
    with open(path) as lyt:
        text = lyt.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


gds_path, lef_path, lyt_path = sys.argv[1:4]
size, pins = read_lef(lef_path)
layer_map = read_layer_map(lyt_path)

layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
print(f"top cells: {', '.join(cell.name for cell in tops)}")
if len(tops) != 1:
    sys.exit(1)
top = tops[0]
failed = False

# OUTLINE
box = top.dbbox()
print(f"bounding box: ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
      f"{box.width():.3f} x {box.height():.3f}")
print(f"LEF SIZE: {size[0]:.3f} x {size[1]:.3f}")
if box.left != 0 or box.bottom != 0 or (round(box.width(), 3), round(box.height(), 3)) != size:
    print("FAIL bounding box and LEF SIZE differ")
    failed = True

# PINS
# Each LEF pin rectangle must lie inside pin shapes of its own layer, and the pin's name must
# stand as a label on that layer inside one of its rectangles.
shapes = {}
labels = {}
for layer in sorted({layer for rects in pins.values() for layer, _ in rects}):
    pin_index = layout.find_layer(*layer_map[f"{layer}.PIN"])
    label_index = layout.find_layer(*layer_map[f"{layer}.LABEL"])
    shapes[layer] = db.Region(top.begin_shapes_rec(pin_index)).merged() if pin_index is not None else db.Region()
    labels[layer] = collections.defaultdict(list)
    if label_index is not None:
        for text in db.Texts(top.begin_shapes_rec(label_index)).each():
            labels[layer][text.string].append(text.position())

counts = collections.Counter()
for pin, rects in sorted(pins.items()):
    for layer, rect in rects:
        counts[layer, "rects"] += 1
        box = rect.to_itype(layout.dbu)
        if (db.Region(box) - shapes[layer]).is_empty():
            counts[layer, "covered"] += 1
        else:
            print(f"FAIL {pin}: {layer} rectangle {rect} has no pin shape in the GDS")
            failed = True
    layer = rects[0][0]
    boxes = [rect.to_itype(layout.dbu) for pin_layer, rect in rects if pin_layer == layer]
    if any(box.contains(point) for box in boxes for point in labels[layer][pin]):
        counts[layer, "labelled"] += 1
    else:
        print(f"FAIL {pin}: no {layer} label inside its rectangles")
        failed = True
    counts[layer, "pins"] += 1

for layer in sorted(shapes):
    print(f"{layer}: {counts[layer, 'pins']} pins with {counts[layer, 'rects']} rectangles, "
          f"{counts[layer, 'covered']} inside pin shapes, {counts[layer, 'labelled']} pins labelled")

# BLACK BOXES
instances = collections.Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"cells: {layout.cells()}, empty: {len(empty)}")
for name in empty:
    print(f"empty {name}: {instances[name]} instances")

print("FAIL" if failed else "pass")
sys.exit(1 if failed else 0)
