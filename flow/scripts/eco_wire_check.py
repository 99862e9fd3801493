# Wires before and after a functional ECO: every net keeps its wiring, shape for shape,
# unless the ECO routed it, and every clock trunk net keeps its wiring.

import json
import os
import sys

import odb
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import shape_key, wire_shapes

START_DB = os.environ["WIRE_START_DB"]
FINAL_DB = os.environ["WIRE_FINAL_DB"]
ROUTED_NETS = os.environ["WIRE_ROUTED_NETS"]
RECORD = os.environ["WIRE_RECORD"]
REPORT = os.environ["WIRE_REPORT"]


def net_shapes(net):
    return sorted(map(shape_key, wire_shapes(net.getWire()))) if net.getWire() is not None else []


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


start = load(START_DB)
final = load(FINAL_DB)
# WIRE_ROUTED_NETS names one list or several, separated by spaces: the ECO's route and
# its post-route repair's.
routed = set()
for path in ROUTED_NETS.split():
    with open(path) as handle:
        routed |= {line.strip() for line in handle if line.strip()}
with open(RECORD) as handle:
    removed_cells = {name for name, _ in json.load(handle)["removed_cells"]}


# A net may go only with the gate that drove it.
def driver_removed(net):
    return any(iterm.isOutputSignal() and iterm.getInst().getName() in removed_cells for iterm in net.getITerms())


lines = []
failures = []
trunks = 0
trunk_shapes = 0
unchanged = 0
gone = 0
for net in start.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    trunk = net.getNonDefaultRule() is not None
    before = net_shapes(net)
    after_net = final.findNet(name)
    if after_net is None:
        if driver_removed(net):
            gone += 1
        else:
            failures.append(f"{name} is gone, and its driver was not removed by the ECO")
        continue
    after = net_shapes(after_net)
    if trunk:
        trunks += 1
        trunk_shapes += len(before)
        lines.append(f"trunk {name}: {len(before)} shapes before, {len(after)} after, "
                     f"{'unchanged' if before == after else 'CHANGED'}")
        if before != after:
            failures.append(f"trunk net {name} changed its wiring")
    if before == after:
        unchanged += 1
    elif name not in routed:
        failures.append(f"{name} changed its wiring but was not routed by the ECO")

with open(REPORT, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{trunks} trunk nets with {trunk_shapes} shapes compared, {unchanged} nets unchanged, "
      f"{len(routed)} nets routed by the ECO, {gone} removed with their drivers; per trunk net in {REPORT}")
for failure in failures[:20]:
    print(f"FAIL {failure}")
if failures or trunks == 0:
    print(f"WIRES FAIL: {len(failures)} nets{'' if trunks else ', and no trunk net found'}")
    sys.exit(1)
print("WIRES PASS")
