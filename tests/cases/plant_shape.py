import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source", help="GDS of the block")
parser.add_argument("copy", help="GDS to write with the shape added")
parser.add_argument("layer", help="layer/datatype, for example 11/0")
parser.add_argument("box", help="left,bottom,right,top in um")
parser.add_argument("--top", default="towanda_lmc")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.top)
if top is None:
    sys.exit("no cell %s in %s" % (arguments.top, arguments.source))
layer, datatype = (int(value) for value in arguments.layer.split("/"))
left, bottom, right, upper = (float(value) for value in arguments.box.split(","))
box = db.DBox(left, bottom, right, upper).to_itype(layout.dbu)
index = layout.layer(layer, datatype)

# A shape that falls wholly on existing shapes of its layer would change
# nothing, so the planted box must leave some area uncovered.
window = db.Region(box)
covered = db.Region(db.RecursiveShapeIterator(layout, top, index, box, False)) & window
added = (window - covered).area() * layout.dbu * layout.dbu
if added <= 0:
    sys.exit("box %s on %s is covered already" % (arguments.box, arguments.layer))

top.shapes(index).insert(box)
layout.write(arguments.copy)
print("planted %s box %s in %s, %.4f um2 not covered before" % (arguments.layer, arguments.box, arguments.copy, added))
