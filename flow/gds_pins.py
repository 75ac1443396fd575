import sys

import klayout.db as db

# PORT METAL
# The stream puts port shapes on the pin datatype alone, and where the
# router's wire stops short of the die edge the top would meet no metal. Each
# port shape of the top cell is copied onto its drawing layer.
PIN_DATATYPE = 251
DRAWING_DATATYPE = 0

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawing = layout.layer(info.layer, DRAWING_DATATYPE)
    missing = db.Region(top.shapes(index)) - db.Region(top.begin_shapes_rec(drawing))
    for polygon in missing.each():
        top.shapes(drawing).insert(polygon)
        copied += 1

layout.write(target)
print(f"Port shapes copied to drawing layers: {copied}")
