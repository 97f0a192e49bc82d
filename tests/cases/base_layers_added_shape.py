# A GDS with one 0.1 um square added to the top cell at (20, 20) um on the given layer, written anew.
import sys

import klayout.db as db

source, target, top_name, layer = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source} has no cell {top_name}")
number, datatype = (int(part) for part in layer.split("/"))
top.shapes(layout.layer(number, datatype)).insert(db.DBox(20.0, 20.0, 20.1, 20.1))
layout.write(target)
