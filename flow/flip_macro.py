import sys

import odb

source, target, name = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
for inst in block.getInsts():
    if inst.getMaster().isBlock() and inst.getName().startswith(name + "."):
        before = inst.getBBox()
        left, bottom = before.xMin(), before.yMin()
        flipped = "R0" if inst.getOrient() == "MY" else "MY"
        inst.setPlacementStatus("PLACED")
        inst.setOrient(flipped)
        after = inst.getBBox()
        x, y = inst.getLocation()
        inst.setLocation(x + left - after.xMin(), y + bottom - after.yMin())
        inst.setPlacementStatus("FIRM")
        print("%s turned to %s in place" % (inst.getName(), flipped))
odb.write_db(db, target)
