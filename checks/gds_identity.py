import hashlib
import sys

import klayout.db as db

CELL = "bpp_port"
COPIES = 8


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"missing input {path}: {error}")
    if layout.cell(CELL) is None:
        fail(f"{path} holds no cell {CELL}")
    return layout


# Every shape of the cell and its subcells, moved into the cell's own frame, is hashed, and each
# layer is compared as the set of its distinct shapes, so that the order in which a writer stores
# shapes and cells does not matter while a moved, added or lost shape does.
# A shape drawn twice on the same spot counts once and is reported apart. The top's GDS reads the
# kit's cells and then the partition's GDS, which carries the same cells, and KLayout adds the
# second copy's shapes to the cell of that name.
def shapes_by_layer(layout):
    cell = layout.cell(CELL)
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        hashes = set()
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            trans = iterator.trans()
            if shape.is_text():
                text = shape.text.transformed(trans)
                key = f"T {text.string} {text.x} {text.y}"
            elif shape.is_box() or shape.is_polygon() or shape.is_path():
                key = f"P {shape.polygon.transformed(trans)}"
            else:
                key = f"S {shape}"
            hashes.add(hashlib.blake2b(key.encode(), digest_size=16).digest())
            count += 1
            iterator.next()
        if count:
            digest = hashlib.sha256(b"".join(sorted(hashes))).hexdigest()
            layers[f"{info.layer}/{info.datatype}"] = (len(hashes), count - len(hashes), digest)
    return layers


top_path, port_path = sys.argv[1:3]
top = read(top_path)
port = read(port_path)
if top.dbu != port.dbu:
    fail(f"database units differ: {top.dbu} um in {top_path}, {port.dbu} um in {port_path}")

# the eight copies must all be the one cell
variants = [cell.name for cell in top.each_cell() if cell.name.startswith(CELL) and cell.name != CELL]
if variants:
    fail(f"{top_path} holds other cells named like {CELL}: {' '.join(variants)}")
cell_index = top.cell(CELL).cell_index()
copies = sum(1 for instance in top.top_cell().each_inst() if instance.cell_index == cell_index)
if copies != COPIES:
    fail(f"{top_path} places {copies} copies of {CELL}, not {COPIES}")

top_layers = shapes_by_layer(top)
port_layers = shapes_by_layer(port)
print(f"{CELL}: {sum(entry[0] for entry in port_layers.values())} distinct shapes on {len(port_layers)} layers in {port_path}")
differing = 0
repeated = {"top": 0, "partition": 0}
for layer in sorted(set(top_layers) | set(port_layers), key=lambda name: tuple(map(int, name.split("/")))):
    top_count, top_repeats, top_digest = top_layers.get(layer, (0, 0, ""))
    port_count, port_repeats, port_digest = port_layers.get(layer, (0, 0, ""))
    repeated["top"] += top_repeats
    repeated["partition"] += port_repeats
    if top_count != port_count or top_digest != port_digest:
        differing += 1
        print(f"layer {layer}: {top_count} distinct shapes in the top, {port_count} in the partition, "
              f"{'same count, other shapes' if top_count == port_count else 'counts differ'}")
print(f"shapes drawn again on the same spot, which leaves the geometry unchanged: "
      f"{repeated['top']} in the top, {repeated['partition']} in the partition")

print(f"FIGURE gds_{CELL}_layers_differing {differing:.2f} {'PASS' if differing == 0 else 'FAIL'}")
sys.exit(1 if differing else 0)
