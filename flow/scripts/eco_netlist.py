# Functional ECO, netlist step: the changed registers' fan-in cones from the new
# synthesis go into the final database, and the old cones' gates that are left
# without a load come out.
#
# Registers keep their names from one synthesis to the next, but gates and nets do
# not, so the new cone is copied whole, from the registers' D pins back to the
# registers, memories, pads and constants that feed it. Only gates that drove the
# changed registers alone are removed: a plain dead-logic sweep would also take the
# clock tree's dummy loads, which have no load by design.

import json
import os
import sys

import odb
from openroad import Design, Tech

NEW_NETLIST = os.environ["ECO_NETLIST"]
START_DB = os.environ["ECO_START_DB"]
REGISTERS = os.environ["ECO_REGISTERS"]
OUTPUT_DB = os.environ["ECO_OUTPUT_DB"]
RECORD = os.environ["ECO_RECORD"]
PREFIX = os.environ.get("ECO_PREFIX", "eco_")
TOP = os.environ.get("RTL_TOP", "tympanum")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
LEFS = [
    "sg13g2_tech.lef",
    "sg13g2_stdcell.lef",
    "sg13g2_io.lef",
    "bondpad_70x70.lef",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
]
ISOLATION_BUFFER = "sg13g2_buf_2"
MAX_FANOUT = 8  # the kit's Liberty limit, which sign-off's electrical check reads
TIE_CELLS = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}


def fail(message):
    print(f"ECO FAIL {message}", flush=True)
    sys.exit(1)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def is_gate(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.isPad() or not name.startswith("sg13g2_"):
        return False
    if name in TIE_CELLS:
        return False
    return not any(mterm.getSigType() == "CLOCK" or mterm.getName() in ("CLK", "GATE") for mterm in master.getMTerms())


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getIoType() == io_type and iterm.getSigType() not in ("POWER", "GROUND")]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# new synthesis
tech = Tech()
for lef in LEFS:
    tech.readLef(os.path.join(PLATFORM, lef))
design = Design(tech)
design.readVerilog(NEW_NETLIST)
design.link(TOP)
new_block = design.getBlock()

# start database
net_count = 0


def new_net():
    global net_count
    net_count += 1
    return odb.dbNet.create(block, f"{PREFIX}net_{net_count}")


start_db = odb.dbDatabase.create()
odb.read_db(start_db, START_DB)
block = start_db.getChip().getBlock()

with open(REGISTERS) as handle:
    register_names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
if not register_names:
    fail(f"no register named in {REGISTERS}")

# new cones
# Buffers from the mapper are passed through, since the flow removes them at the
# floorplan as well.
def source_net(net):
    while True:
        iterm = driver(net)
        if iterm is None or not is_buffer(iterm.getInst()):
            return net
        net = signal_iterms(iterm.getInst(), "INPUT")[0].getNet()


cone = {}
leaves = {}
constants = {}
pending = []
for name in register_names:
    inst = new_block.findInst(escape(name))
    if inst is None:
        fail(f"register {name} is not in {NEW_NETLIST}")
    if block.findInst(escape(name)) is None:
        fail(f"register {name} is not in {START_DB}")
    pending.append(source_net(inst.findITerm("D").getNet()))

while pending:
    net = pending.pop()
    if net.getName() in cone or net.getName() in leaves or net.getName() in constants:
        continue
    iterm = driver(net)
    if iterm is None:
        bterms = list(net.getBTerms())
        if not bterms:
            fail(f"net {net.getName()} of the new cone has no driver")
        leaves[net.getName()] = ("port", bterms[0].getName(), None)
        continue
    inst = iterm.getInst()
    master = inst.getMaster().getName()
    if master in TIE_CELLS:
        constants[net.getName()] = master
    elif is_gate(inst):
        cone[net.getName()] = inst
        for input_iterm in signal_iterms(inst, "INPUT"):
            if input_iterm.getNet() is None:
                fail(f"input {inst.getName()}/{input_iterm.getMTerm().getName()} is open")
            pending.append(source_net(input_iterm.getNet()))
    else:
        leaves[net.getName()] = ("pin", inst.getName(), iterm.getMTerm().getName())

print(f"ECO new cones: {len(cone)} gates, {len(leaves)} leaf nets, {len(constants)} constant nets", flush=True)

# leaf nets in the start database
# A leaf is a register, memory or pad pin, found by the instance's name, or a port.
start_leaf = {}
for net_name, (kind, owner, pin) in leaves.items():
    if kind == "port":
        bterm = block.findBTerm(owner)
        if bterm is None or bterm.getNet() is None:
            fail(f"port {owner} is not in {START_DB}")
        start_leaf[net_name] = bterm.getNet()
        continue
    inst = block.findInst(owner)
    if inst is None:
        fail(f"leaf {owner} of the new cone is not in {START_DB}")
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        iterm.connect(new_net())
    start_leaf[net_name] = iterm.getNet()

# old cones
# Each changed register's D pin lets go of its net, and a gate goes when the last load
# of its output has gone, back to the first gate that still drives something else.
removed_cells = []
changed_nets = set()
old_nets = []
for name in register_names:
    d_pin = block.findInst(escape(name)).findITerm("D")
    old_nets.append(d_pin.getNet().getName())
    d_pin.disconnect()
while old_nets:
    net = block.findNet(old_nets.pop())
    if net is None:
        continue
    changed_nets.add(net.getName())
    iterm = driver(net)
    if loads(net) or iterm is None or not is_gate(iterm.getInst()):
        continue
    inst = iterm.getInst()
    inputs = [input_iterm.getNet().getName() for input_iterm in signal_iterms(inst, "INPUT") if input_iterm.getNet()]
    removed_cells.append((inst.getName(), inst.getMaster().getName()))
    odb.dbInst.destroy(inst)
    changed_nets.discard(net.getName())
    odb.dbNet.destroy(net)
    old_nets.extend(inputs)

# new cells and nets
vdd = block.findNet("VDD")
vss = block.findNet("VSS")
added_cells = []
net_map = {}


def start_net(new_net_name):
    if new_net_name not in net_map:
        net_map[new_net_name] = new_net()
    return net_map[new_net_name]


def connect_supplies(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.connect(vdd)
        elif iterm.getSigType() == "GROUND":
            iterm.connect(vss)


# leaf isolation
# Each kept net reaches the new cones through one buffer beside its driver, so the kept
# driver's load grows by one buffer pin and not by the new cones and their wires.
# Without it, the parser's acquisition_reset flop drove 143 fF and a kept path into
# the sequencer missed by 0.21 ns.
isolation_places = {}
for net_name, kept_net in sorted(start_leaf.items()):
    buffer = odb.dbInst.create(block, block.getDb().findMaster(ISOLATION_BUFFER), f"{PREFIX}isolate_{len(isolation_places)}")
    added_cells.append((buffer.getName(), ISOLATION_BUFFER, f"isolates {kept_net.getName()}"))
    connect_supplies(buffer)
    buffer.findITerm("A").connect(kept_net)
    output = new_net()
    buffer.findITerm("X").connect(output)
    net_map[net_name] = output
    changed_nets.update([kept_net.getName(), output.getName()])
    # A kept driver already at the fanout limit hands its scan data loads to the buffer:
    # they are timed only in shift mode, at an eighth of the clock, and a buffer's
    # delay there only adds hold margin. R26 left four tx read pointer flops at 9.
    excess = len(loads(kept_net)) - MAX_FANOUT
    scan_loads = [iterm for iterm in kept_net.getITerms() if iterm.getMTerm().getName() == "SCD"]
    if excess > len(scan_loads):
        fail(f"kept net {kept_net.getName()} has {excess + MAX_FANOUT} loads with its isolation buffer, "
             f"and only {len(scan_loads)} scan loads to hand over")
    for iterm in scan_loads[:max(excess, 0)]:
        iterm.connect(output)
        added_cells[-1] = added_cells[-1][:2] + (f"{added_cells[-1][2]} and drives {iterm.getInst().getName()}/SCD",)
    kept_driver = driver(kept_net)
    if kept_driver is not None and kept_driver.getInst().isPlaced():
        isolation_places[buffer.getName()] = kept_driver.getInst()

for output_net, new_inst in sorted(cone.items()):
    master = block.getDb().findMaster(new_inst.getMaster().getName())
    inst = odb.dbInst.create(block, master, f"{PREFIX}{len(added_cells)}")
    added_cells.append((inst.getName(), master.getName(), new_inst.getName()))
    connect_supplies(inst)
    for new_iterm in new_inst.getITerms():
        if new_iterm.getSigType() in ("POWER", "GROUND") or new_iterm.getNet() is None:
            continue
        net = new_iterm.getNet()
        if new_iterm.isInputSignal():
            net = source_net(net)
        iterm = inst.findITerm(new_iterm.getMTerm().getName())
        if net.getName() in constants:
            tie_master_name = constants[net.getName()]
            tie = odb.dbInst.create(block, block.getDb().findMaster(tie_master_name), f"{PREFIX}{len(added_cells)}")
            added_cells.append((tie.getName(), tie_master_name, net.getName()))
            connect_supplies(tie)
            tie_net = new_net()
            tie.findITerm(TIE_CELLS[tie_master_name][0]).connect(tie_net)
            iterm.connect(tie_net)
            changed_nets.add(tie_net.getName())
            continue
        target = start_net(net.getName())
        iterm.connect(target)
        changed_nets.add(target.getName())

for name in register_names:
    new_d = source_net(new_block.findInst(escape(name)).findITerm("D").getNet())
    if new_d.getName() in constants:
        fail(f"register {name} has a constant D in the new netlist")
    target = start_net(new_d.getName())
    block.findInst(escape(name)).findITerm("D").connect(target)
    changed_nets.add(target.getName())

# starting places
# Each new cell starts at the mean of the placed cells that it connects to, so the
# legaliser only has to find it a free site nearby.
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


new_insts = [block.findInst(name) for name, _, _ in added_cells]
places = {name: centre(kept_driver) for name, kept_driver in isolation_places.items()}
for _ in range(20):
    for inst in new_insts:
        if inst.getName() in isolation_places:
            continue
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            for other in net.getITerms():
                owner = other.getInst()
                if owner.getName() == inst.getName():
                    continue
                if owner.getName() in places:
                    points.append(places[owner.getName()])
                elif owner.isPlaced() and not owner.getName().startswith(PREFIX):
                    points.append(centre(owner))
        if points:
            places[inst.getName()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
for inst in new_insts:
    if inst.getName() not in places:
        fail(f"new cell {inst.getName()} connects to no placed cell")
    x, y = places[inst.getName()]
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")

changed_nets = sorted(n for n in changed_nets if block.findNet(n) is not None)
odb.write_db(start_db, OUTPUT_DB)
with open(RECORD, "w") as handle:
    json.dump({
        "registers": register_names,
        "cone_gates": len(cone),
        "leaf_nets": len(leaves),
        "constant_nets": len(constants),
        "added_cells": added_cells,
        "removed_cells": removed_cells,
        "changed_nets": changed_nets,
    }, handle, indent=1)
with open(os.path.join(os.path.dirname(RECORD), "eco_nets.txt"), "w") as handle:
    handle.write("\n".join(changed_nets) + "\n")
print(f"ECO netlist: {len(added_cells)} cells added, {len(removed_cells)} removed, "
      f"{len(changed_nets)} nets to route", flush=True)
