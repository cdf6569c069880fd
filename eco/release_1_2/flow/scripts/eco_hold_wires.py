# Hold wires for an ECO route

import os

import odb

source = os.environ["HOLD_SOURCE"]
target = os.environ["HOLD_TARGET"]
listing = os.environ["HOLD_LIST"]
print(f"hold_wires: {source} -> {target}")

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Copy every routed net's wire into fixed special wiring and mark the net special
# The detailed router routes again every regular net in each window that it visits, and it never touches a
# special net's wiring. The regular wire stays in the database as it was; only the copy is taken off again.
# The held nets' route guides from the released flow go, since the router reads every guide that it finds.
path_iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
held = []
boxes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    special_wire = odb.dbSWire.create(net, "FIXED")
    path_iterator.begin(wire)
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            point = path_shape.point
            if shape.isVia() and shape.getTechVia() is not None:
                odb.dbSBox.create(special_wire, shape.getTechVia(), point.x(), point.y(), "NONE")
            elif shape.isVia():
                odb.dbSBox.create(special_wire, shape.getVia(), point.x(), point.y(), "NONE")
            else:
                odb.dbSBox.create(special_wire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            boxes += 1
    net.setSpecial()
    net.clearGuides()
    held.append(net.getName())
print(f"hold_wires: {len(held)} nets held with {boxes} shapes")

# Save the database and the list of held nets
odb.write_db(db, target)
with open(listing, "w") as handle:
    handle.write("\n".join(held) + "\n")
print(f"hold_wires: wrote {target} and {listing}")
