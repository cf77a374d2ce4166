import sys

import klayout.db as db

fault, source, output = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
port = layout.cell("bpp_port")

# a top of eight copies side by side, as the real top holds them
top = layout.create_cell("antalya_bpp")
pitch = port.bbox().width() + int(10.152 / layout.dbu)
for n in range(8):
    top.insert(db.CellInstArray(port.cell_index(), db.Trans(n * pitch, 0)))

if fault == "moved":
    # the first wire on the partition's busiest layer moves 0.1 um east
    index = max(layout.layer_indexes(), key=lambda layer: port.shapes(layer).size())
    shape = next(iter(port.shapes(index).each()))
    before = str(shape)
    shape.transform(db.Trans(int(0.1 / layout.dbu), 0))
    print(f"moved {before} on {layout.get_info(index)} by 0.1 um east")
elif fault != "clean":
    sys.exit(f"unknown fault {fault}")

layout.write(output)
