# deliberate test bug: a scan chain of revision B's final database is cut behind a hold
# delay cell, whose input is tied low
# usage: openroad -python -exit eco/revb/faults/cut_scan_chain.py IN.odb OUT.odb

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
low = next(inst.findITerm("L_LO").getNet() for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_tielo")
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_dlygate"):
        continue
    output = inst.findITerm("X").getNet()
    if output is not None and any(iterm.getMTerm().getName() == "SCD" for iterm in output.getITerms()):
        inst.findITerm("A").connect(low)
        print(f"tied the input of {inst.getName()}, ahead of a scan data pin, to {low.getName()}")
        break
else:
    sys.exit("no hold delay cell drives a scan data pin")
odb.write_db(database, sys.argv[2])
