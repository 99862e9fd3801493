# deliberate test bug: the first clock trunk net of revision B's final database loses its wires

import odb

database = odb.dbDatabase.create()
odb.read_db(database, "build/revb/6_final.odb")
block = database.getChip().getBlock()
for net in block.getNets():
    if net.getNonDefaultRule() is not None and net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
        print(f"cut the wires of {net.getName()}")
        break
odb.write_db(database, "build/revb/6_final.odb")
