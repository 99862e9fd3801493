# Post-route and functional ECOs, routing step: only the nets whose pins changed are routed, and every
# other net keeps its wires exactly.
#
# The installed router moves neighbours and clock trunks when it routes a block
# incrementally, so the changed nets are routed in a scratch copy instead. There every
# other net near them gives up its wires as obstructions and is then deleted, which
# leaves the router nothing else to route or move. Every held wire of the block is an
# obstruction, the router's patches (RECT in DEF) included: odb's path iterator leaves
# those out, and without them R26 and trial B10 left six shorts between new wires and
# held nets' patches that the scratch router could not see. A held wire of a clock trunk grows
# by one minimum spacing on each side, so that new wires keep the trunk rule's double
# spacing, except near the trunk net's own pins. The new wires are then appended to the
# changed nets of the placed database.
#
# The router picks a pin's access point before it looks at obstructions, so a pin
# whose every access lies under a held wire ends in a short. Each such short names the
# held signal net over the pin, and the next pass routes that net again as well. A
# clock trunk net is never taken: the step stops instead. A leaf net of the clock,
# which carries no rule, is taken like a signal net, and the ECO's last step times the
# tree on the new wires: on trial T19 two leaf nets lay under the shorts of the
# balance's chains.

import json
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import shape_key, wire_shapes

INPUT_DB = os.environ["ECO_INPUT_DB"]
SCRATCH_DB = os.environ["ECO_SCRATCH_DB"]
OUTPUT_DB = os.environ["ECO_OUTPUT_DB"]
NETS = os.environ["ECO_NETS"]
REPORT_DIR = os.environ["ECO_REPORT_DIR"]
THREADS = os.environ.get("THREADS", "8")
# Trial T17's post-route clock balance, which reroutes trunk nets under their rule,
# took six passes to clear its shorts, so there are ten.
PASSES = 10
PASS_ITERATIONS = 3
ANTENNA_MARGIN = 20
# A held clock wire keeps its plain outline within this distance (dbu) of a pin box of
# its own net, on both axes. A new wire that comes closer than twice the spacing to the
# wire there lies within 3 + 0.21 um of that pin on each axis, at most 4.54 um away,
# inside make clock-check's 5 um taper.
PIN_REACH = 3000
# On trial T23 one net still broke its cumulative area ratio (238 against 200) after
# the first round of diodes, so the diodes get up to three rounds.
ANTENNA_ROUNDS = 3


def fail(message):
    print(f"ECO FAIL {message}", flush=True)
    sys.exit(1)


def drc_markers(report):
    with open(report) as handle:
        return re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                          r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)", handle.read())


def antenna_count(design, pass_dir):
    count_file = os.path.join(pass_dir, "antennas.txt")
    design.evalTclString(f"set count [open {count_file} w]; "
                         f"puts $count [check_antennas -report_file {pass_dir}/eco_antennas.rpt]; close $count")
    with open(count_file) as handle:
        return int(handle.read().strip())


# One pass in a scratch session: the nets in ECO_PASS_NETS are routed, the others
# near them held, and the shorts against held wires give the nets to take next.
def route_pass(nets_file, pass_dir, iterations):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(INPUT_DB)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(nets_file) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    for name in changed:
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} is not in {INPUT_DB}")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())

    # held wires as obstructions
    # The scratch copy may drop nets of cells and nets that the flow marked dont_touch.
    # A held net with a non-default rule keeps its wider spacing as a grown obstruction,
    # except within PIN_REACH of its own pins, where make clock-check takes a narrowing
    # as the trunk's taper: a clock mux has both clock inputs 0.2 um apart, and in runs
    # R40 and R44 the grown shape of the held input left the routed one no legal access
    # (two Metal2 spacing markers that no pass cleared).
    def grown_pieces(box, windows):
        pieces = [box]
        for wx0, wy0, wx1, wy1 in windows:
            kept = []
            for x0, y0, x1, y1 in pieces:
                if wx0 >= x1 or wx1 <= x0 or wy0 >= y1 or wy1 <= y0:
                    kept.append((x0, y0, x1, y1))
                    continue
                if x0 < wx0:
                    kept.append((x0, y0, wx0, y1))
                if wx1 < x1:
                    kept.append((wx1, y0, x1, y1))
                if y0 < wy0:
                    kept.append((max(x0, wx0), y0, min(x1, wx1), wy0))
                if wy1 < y1:
                    kept.append((max(x0, wx0), wy1, min(x1, wx1), y1))
            pieces = kept
        return pieces

    for inst in block.getInsts():
        inst.setDoNotTouch(False)
    held_shapes = []
    for net in list(block.getNets()):
        if net.isSpecial() or net.getName() in changed:
            continue
        wire = net.getWire()
        if wire is not None:
            clock = net.getNonDefaultRule() is not None
            windows = []
            if clock:
                for iterm in net.getITerms():
                    box = iterm.getBBox()
                    windows.append((box.xMin() - PIN_REACH, box.yMin() - PIN_REACH,
                                    box.xMax() + PIN_REACH, box.yMax() + PIN_REACH))
            for layer, x0, y0, x1, y1 in wire_shapes(wire):
                odb.dbObstruction.create(block, layer, x0, y0, x1, y1)
                grow = layer.getSpacing() if clock and layer.getType() == "ROUTING" else 0
                if grow:
                    for piece in grown_pieces((x0 - grow, y0 - grow, x1 + grow, y1 + grow), windows):
                        odb.dbObstruction.create(block, layer, *piece)
                held_shapes.append((layer.getName(), x0, y0, x1, y1, net.getName(), clock))
        net.setDoNotTouch(False)
        odb.dbNet.destroy(net)
    print(f"ECO pass: {len(changed)} nets to route, {len(held_shapes)} held shapes as obstructions", flush=True)

    route_layers = "Metal2-Metal5"
    drc_report = os.path.join(pass_dir, "eco_route_drc.rpt")
    for command in [
        f"set_thread_count {THREADS}",
        f"set_routing_layers -signal {route_layers} -clock {route_layers}",
        "set_global_routing_layer_adjustment Metal2 0.65",
        "set_global_routing_layer_adjustment Metal3 0.5",
        "set_global_routing_layer_adjustment Metal4 0.15",
        "set_global_routing_layer_adjustment Metal5 0.15",
        f"global_route -allow_congestion -congestion_report_file {pass_dir}/eco_congestion.rpt -verbose",
        f"detailed_route -output_drc {drc_report} -verbose 1"
        + (f" -droute_end_iter {iterations}" if iterations else ""),
    ]:
        design.evalTclString(command)
    markers = drc_markers(drc_report)

    # antennas
    # Diodes go in only once the wires are clean, with every other cell locked, and the
    # router then connects them.
    antennas = antenna_count(design, pass_dir)
    rounds = 0
    while antennas and not markers and rounds < ANTENNA_ROUNDS:
        for inst in block.getInsts():
            inst.setPlacementStatus("LOCKED")
        design.evalTclString(f"repair_antennas sg13g2_antennanp -ratio_margin {ANTENNA_MARGIN}")
        design.evalTclString(f"detailed_route -output_drc {drc_report} -verbose 1")
        markers = drc_markers(drc_report)
        antennas = antenna_count(design, pass_dir)
        rounds += 1
    design.evalTclString(f"write_db {pass_dir}/scratch.odb")

    # held nets under the shorts
    blockers = set()
    clock_blockers = set()
    for kind, sources, x0, y0, x1, y1, layer in markers:
        if "obstruction" not in sources:
            continue
        x0, y0, x1, y1 = (int(round(float(value) * dbu)) for value in (x0, y0, x1, y1))
        reach = 0 if kind == "Short" else 5
        for shape_layer, sx0, sy0, sx1, sy1, name, clock in held_shapes:
            if shape_layer == layer and sx0 <= x1 + reach and x0 - reach <= sx1 and sy0 <= y1 + reach and y0 - reach <= sy1:
                (clock_blockers if clock else blockers).add(name)
    with open(os.path.join(pass_dir, "result.json"), "w") as handle:
        json.dump({"markers": len(markers), "antennas": antennas, "blockers": sorted(blockers),
                   "clock_blockers": sorted(clock_blockers)}, handle, indent=1)


if os.environ.get("ECO_PASS_NETS"):
    route_pass(os.environ["ECO_PASS_NETS"], os.environ["ECO_PASS_DIR"], int(os.environ["ECO_PASS_ITERATIONS"]))
    sys.exit(0)

# passes until no held wire is in the way
with open(NETS) as handle:
    changed_nets = [line.strip() for line in handle if line.strip()]
os.makedirs(REPORT_DIR, exist_ok=True)
if not changed_nets:
    # Nothing to route: the placed database goes on as it is.
    subprocess.run(["cp", INPUT_DB, OUTPUT_DB], check=True)
    for name in ("eco_routed_nets.txt", "eco_neighbours.txt", "eco_diodes.txt"):
        open(os.path.join(REPORT_DIR, name), "w").close()
    print("ECO routing: no changed nets, the database goes on unrouted by this step", flush=True)
    sys.exit(0)
routed = list(changed_nets)
neighbours = []
full = False
for number in range(1, PASSES + 1):
    pass_dir = os.path.join(REPORT_DIR, f"eco_route_pass{number}")
    os.makedirs(pass_dir, exist_ok=True)
    nets_file = os.path.join(pass_dir, "nets.txt")
    with open(nets_file, "w") as handle:
        handle.write("\n".join(sorted(routed)) + "\n")
    last = number == PASSES
    full = full or last
    log = os.path.join(pass_dir, "route.log")
    with open(log, "w") as handle:
        status = subprocess.run(
            [os.environ.get("OPENROAD", "openroad"), "-python", "-exit", os.path.abspath(__file__)],
            env=dict(os.environ, ECO_PASS_NETS=nets_file, ECO_PASS_DIR=pass_dir,
                     ECO_PASS_ITERATIONS="0" if full else str(PASS_ITERATIONS)),
            stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"routing pass {number} stopped, see {log}")
    with open(os.path.join(pass_dir, "result.json")) as handle:
        result = json.load(handle)
    print(f"ECO routing pass {number}: {len(routed)} nets, {result['markers']} markers, "
          f"{len(result['blockers'])} held nets in the way, {len(result['clock_blockers'])} of them clock nets", flush=True)
    if result["clock_blockers"]:
        fail(f"clock nets in the way of the new wires: {' '.join(result['clock_blockers'][:10])}")
    if result["markers"] == 0:
        if result["antennas"]:
            fail(f"{result['antennas']} antenna violations remain after the diodes of pass {number}")
        break
    if last or (full and not result["blockers"]):
        fail(f"{result['markers']} markers remain after pass {number}, see {pass_dir}/eco_route_drc.rpt")

    # Markers with no held wire in them are the router's own, which more iterations clear.
    if not result["blockers"]:
        full = True
    neighbours += result["blockers"]
    routed += result["blockers"]
subprocess.run(["cp", os.path.join(pass_dir, "scratch.odb"), SCRATCH_DB], check=True)

# new wires into the placed database
scratch_db = odb.dbDatabase.create()
odb.read_db(scratch_db, SCRATCH_DB)
scratch = scratch_db.getChip().getBlock()
target_db = odb.dbDatabase.create()
odb.read_db(target_db, INPUT_DB)
target = target_db.getChip().getBlock()
for name in sorted(routed):
    source_net = scratch.findNet(name)
    net = target.findNet(name)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    if source_net.getWire() is None:
        continue
    wire = odb.dbWire.create(net)
    wire.append(source_net.getWire())
    if sorted(map(shape_key, wire_shapes(wire))) != sorted(map(shape_key, wire_shapes(source_net.getWire()))):
        fail(f"the wires of {name} changed on the way into the placed database")

# antenna diodes, in the places that the scratch copy gave them
diodes = []
for inst in scratch.getInsts():
    if target.findInst(inst.getName()) is not None:
        continue
    if not inst.getMaster().getName().startswith("sg13g2_antenna"):
        fail(f"the router added {inst.getName()}, which is no antenna diode")
    diode = odb.dbInst.create(target, target_db.findMaster(inst.getMaster().getName()), inst.getName())
    diode.setOrient(inst.getOrient())
    diode.setLocation(*inst.getLocation())
    diode.setPlacementStatus("PLACED")
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            diode.findITerm(iterm.getMTerm().getName()).connect(target.findNet("VDD" if iterm.getSigType() == "POWER" else "VSS"))
        elif iterm.getNet() is not None:
            diode.findITerm(iterm.getMTerm().getName()).connect(target.findNet(iterm.getNet().getName()))
    diodes.append(inst.getName())

odb.write_db(target_db, OUTPUT_DB)
with open(os.path.join(REPORT_DIR, "eco_routed_nets.txt"), "w") as handle:
    handle.write("\n".join(sorted(routed)) + "\n")
with open(os.path.join(REPORT_DIR, "eco_neighbours.txt"), "w") as handle:
    handle.write("\n".join(sorted(neighbours)) + ("\n" if neighbours else ""))
with open(os.path.join(REPORT_DIR, "eco_diodes.txt"), "w") as handle:
    handle.write("\n".join(sorted(diodes)) + ("\n" if diodes else ""))
print(f"ECO routing: {len(routed)} nets routed, {len(changed_nets)} with changed pins and "
      f"{len(neighbours)} held nets over their pins, {len(diodes)} antenna diodes", flush=True)
