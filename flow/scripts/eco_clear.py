# Post-route ECO, after legalisation: new and resized cells are kept clear of the
# clock trunk's held wires.
#
# The changed nets are routed with every other wire held (eco_route.py), and a held
# trunk wire grows by one minimum spacing there, for the trunk rule's double spacing.
# The router picks a pin's access point before it looks at obstructions, so a new
# cell whose pin lies under or beside a held trunk wire cannot be reached: on trial
# T17's first ECO, two clock balance buffers stood beside Metal2 trunk wires, 0.18
# and 0.21 um from them, and four markers stayed through all of the router's passes.
# Such a cell moves, site by site and row by row, to the nearest place that is free of
# other cells and keeps each of its pins clear of every trunk wire on Metal1 and
# Metal2, in that row's orientation. Its nets are routed again in any case, as its pins are new or changed.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import wire_shapes

INPUT_DB = os.environ["ECO_INPUT_DB"]
OUTPUT_DB = os.environ["ECO_OUTPUT_DB"]
CELLS = os.environ["ECO_CELLS"]
NETS = os.environ["ECO_NETS"]
# clearance from a pin's outline to a trunk wire, in um: the rule's double spacing and
# half a via's landing on each side, with room
CLEAR_X = 0.6
CLEAR_Y = 0.3
# the farthest move along the rows, in sites, and across them, in rows; a row away
# counts as ROW_COST sites
REACH = 60
ROWS = 3
ROW_COST = 8

db = odb.dbDatabase.create()
odb.read_db(db, INPUT_DB)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
clear_x, clear_y = int(CLEAR_X * dbu), int(CLEAR_Y * dbu)

with open(CELLS) as handle:
    cells = [line.strip() for line in handle if line.strip()]
with open(NETS) as handle:
    changed = {line.strip() for line in handle if line.strip()}

trunk = []
for net in block.getNets():
    if net.getNonDefaultRule() is None or net.getName() in changed or net.getWire() is None:
        continue
    for layer, x0, y0, x1, y1 in wire_shapes(net.getWire()):
        if layer.getName() in ("Metal1", "Metal2"):
            trunk.append((x0, y0, x1, y1, net.getName()))
print(f"ECO clearance: {len(trunk)} held trunk shapes on Metal1 and Metal2, {len(cells)} new or resized cells")


def pin_boxes(inst):
    boxes = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def blocked(boxes, dx):
    for px0, py0, px1, py1 in boxes:
        px0, px1 = px0 + dx, px1 + dx
        for x0, y0, x1, y1, name in trunk:
            if x0 - clear_x < px1 and px0 < x1 + clear_x and y0 - clear_y < py1 and py0 < y1 + clear_y:
                return name
    return None


# Cells by row band, for the free space of each candidate row
outlines = [(inst, inst.getBBox()) for inst in block.getInsts()]
rows = [(row, row.getBBox()) for row in block.getRows()]
row_cells = {}


def band_cells(box):
    key = (box.yMin(), box.yMax())
    if key not in row_cells:
        row_cells[key] = [(other.getName(), outline.xMin(), outline.xMax()) for other, outline in outlines
                          if outline.yMin() < box.yMax() and box.yMin() < outline.yMax()]
    return row_cells[key]


moved = 0
stuck = []
for name in cells:
    inst = block.findInst(name)
    if inst is None:
        continue
    held = blocked(pin_boxes(inst), 0)
    if held is None:
        continue
    box = inst.getBBox()
    left, bottom, width, height = box.xMin(), box.yMin(), box.xMax() - box.xMin(), box.yMax() - box.yMin()
    home = (inst.getLocation(), inst.getOrient())
    site = inst.getMaster().getSite()
    step = site.getWidth() if site is not None else 480
    candidates = []
    for row, box in rows:
        rows_away = abs(box.yMin() - bottom) // max(height, 1)
        if rows_away > ROWS or box.yMax() - box.yMin() != height:
            continue
        for sites in range(-REACH, REACH + 1):
            x0 = left + sites * step
            if (sites == 0 and rows_away == 0) or x0 < box.xMin() or x0 + width > box.xMax():
                continue
            candidates.append((abs(sites) + ROW_COST * rows_away, sites, row, box, x0))
    candidates.sort(key=lambda entry: entry[:2])
    target = None
    for cost, sites, row, box, x0 in candidates:
        if any(other != name and ox0 < x0 + width and x0 < ox1 for other, ox0, ox1 in band_cells(box)):
            continue
        inst.setOrient(row.getOrient())
        inst.setLocation(x0, box.yMin())
        if blocked(pin_boxes(inst), 0) is None:
            target = (x0 - left, box.yMin() - bottom)
            break
    if target is None:
        inst.setOrient(home[1])
        inst.setLocation(*home[0])
        stuck.append(name)
        print(f"ECO clearance: {name} stays beside {held}, with no clear place within {REACH} sites and {ROWS} rows")
        continue
    moved += 1
    row_cells.clear()
    print(f"ECO clearance: {name} moved by {target[0] / dbu:+.2f} um along the rows and {target[1] / dbu:+.2f} um "
          f"across them, clear of {held}")

odb.write_db(db, OUTPUT_DB)
print(f"ECO clearance: {moved} cells moved, {len(stuck)} without a clear place")
if stuck:
    sys.exit(1)
