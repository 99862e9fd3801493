# Functional ECO, placement step: each new cell goes to the nearest free sites whose
# pins the router can still reach, and every kept cell stays where it is.
#
# The kept nets hold their wires, and in R25's layout Metal2 runs over most of the
# fill. The legaliser knows nothing of wires, and the first trial placed 421 cells
# with 230 of their pins under kept Metal2, which the router could only short. So a
# site is taken only if no kept Metal1 crosses the cell and each signal pin has a
# Metal2 track with room for a via above it. A clock wire can't make way for a new
# pin, so none may pass within half a micron of one.

import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import via_boxes, wire_shapes
from openroad import Design, Tech

INPUT_DB = os.environ["ECO_INPUT_DB"]
OUTPUT_DB = os.environ["ECO_OUTPUT_DB"]
PREFIX = os.environ["ECO_PREFIX"]
THREADS = os.environ.get("THREADS", "8")
SEARCH_ROWS = 40
CLOCK_CLEARANCE_UM = 0.5
SEARCH_UM = 120.0


def fail(message):
    print(f"ECO FAIL {message}", flush=True)
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(INPUT_DB)
design.evalTclString(f"set_thread_count {THREADS}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
metal1 = block.getTech().findLayer("Metal1")
metal2 = block.getTech().findLayer("Metal2")
metal2_tracks = sorted(block.findTrackGrid(metal2).getGridX())
via_half_width = 100
via_half_height = 145
metal2_spacing = metal2.getSpacing()
clock_clearance = int(CLOCK_CLEARANCE_UM * dbu)

# fill out
design.evalTclString("remove_fillers")
new_cells = [inst for inst in block.getInsts() if inst.getName().startswith(PREFIX)]
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
row_height = rows[0].getBBox().dy()
# Rows split by an SRAM share a height, so the kept design is indexed by height.
levels = sorted({row.getBBox().yMin() for row in rows})
row_of_y = {y: level for level, y in enumerate(levels)}


row_base = rows[0].getBBox().yMin()


def row_range(y0, y1):
    first = max(0, (y0 - row_base) // row_height)
    last = (y1 - 1 - row_base) // row_height
    places = (row_base + step * row_height for step in range(first, last + 1))
    return [row_of_y[y] for y in places if y in row_of_y]


# what the kept design occupies, row by row
occupied = [[] for _ in levels]
for inst in block.getInsts():
    if inst.getName().startswith(PREFIX) or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for index in row_range(box.yMin(), box.yMax()):
        occupied[index].append((box.xMin(), box.xMax()))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    for index in row_range(box.yMin(), box.yMax()):
        occupied[index].append((box.xMin(), box.xMax()))

# kept wires on Metal1 and Metal2, row by row
metal1_shapes = [[] for _ in levels]
metal2_shapes = [[] for _ in levels]
clock_shapes = [[] for _ in levels]


def keep_shape(layer, x0, y0, x1, y1, rails=False, clock=False):
    if layer == metal1 and not rails:
        for index in row_range(y0, y1):
            metal1_shapes[index].append((x0, y0, x1, y1))
    elif layer == metal2:
        for index in row_range(y0 - row_height, y1 + row_height):
            metal2_shapes[index].append((x0, y0, x1, y1))
    if clock and layer.getType() == "ROUTING":
        for index in row_range(y0 - row_height, y1 + row_height):
            clock_shapes[index].append((x0, y0, x1, y1))


for net in block.getNets():
    clock = net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None
    if net.getWire() is not None:
        for shape in wire_shapes(net.getWire()):
            keep_shape(*shape, clock=clock)
    for special_wire in net.getSWires():
        rails = net.getSigType() in ("POWER", "GROUND")
        for box in special_wire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                for shape in via_boxes(box.getTechVia() or box.getBlockVia(), x, y):
                    keep_shape(*shape, rails=rails)
            else:
                keep_shape(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), rails=rails)


def overlaps(a0, a1, b0, b1):
    return a0 < b1 and b0 < a1


# Each row's boxes sorted by their west edge, with the widest box, so that a search
# looks only at boxes that can reach the window.
class RowIndex:
    def __init__(self, boxes):
        self.boxes = sorted(boxes)
        self.starts = [box[0] for box in self.boxes]
        self.widest = max((box[2] - box[0] for box in self.boxes), default=0)

    def add(self, box):
        position = bisect.bisect(self.starts, box[0])
        self.starts.insert(position, box[0])
        self.boxes.insert(position, box)
        self.widest = max(self.widest, box[2] - box[0])

    def within(self, x0, x1):
        first = bisect.bisect_left(self.starts, x0 - self.widest)
        last = bisect.bisect_left(self.starts, x1)
        return [box for box in self.boxes[first:last] if box[2] > x0]


occupied = [RowIndex([(x0, 0, x1, 0) for x0, x1 in spans]) for spans in occupied]
metal1_shapes = [RowIndex([(x0, y0, x1, y1) for x0, y0, x1, y1 in shapes]) for shapes in metal1_shapes]
metal2_shapes = [RowIndex([(x0, y0, x1, y1) for x0, y0, x1, y1 in shapes]) for shapes in metal2_shapes]
clock_shapes = [RowIndex([(x0, y0, x1, y1) for x0, y0, x1, y1 in shapes]) for shapes in clock_shapes]


def free_span(index, x0, x1):
    return not occupied[index].within(x0, x1)


def pin_reachable(index, x0, y0, x1, y1):
    first = bisect.bisect_left(metal2_tracks, x0)
    for track in metal2_tracks[first:]:
        if track > x1:
            break
        band0 = track - via_half_width - metal2_spacing
        band1 = track + via_half_width + metal2_spacing
        blocked = sorted((sy0 - via_half_height - metal2_spacing, sy1 + via_half_height + metal2_spacing)
                         for sx0, sy0, sx1, sy1 in metal2_shapes[index].within(band0, band1))
        y = y0
        for start, end in blocked:
            if start > y:
                break
            y = max(y, end)
        if y <= y1:
            return True
    return False


def site_fits(inst, row_index, x):
    row = rows[row_index]
    box = row.getBBox()
    index = row_of_y[box.yMin()]
    width = inst.getMaster().getWidth()
    if x < box.xMin() or x + width > box.xMax() or not free_span(index, x, x + width):
        return False
    inst.setOrient(row.getOrient())
    inst.setLocation(x, box.yMin())
    cell = inst.getBBox()
    if any(overlaps(cell.yMin(), cell.yMax(), sy0, sy1)
           for sx0, sy0, sx1, sy1 in metal1_shapes[index].within(cell.xMin(), cell.xMax())):
        return False
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        if not pin_reachable(index, pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()):
            return False
        if any(overlaps(pin.yMin() - clock_clearance, pin.yMax() + clock_clearance, sy0, sy1)
               for sx0, sy0, sx1, sy1 in clock_shapes[index].within(pin.xMin() - clock_clearance,
                                                                   pin.xMax() + clock_clearance)):
            return False
    return True


# nearest reachable site for each new cell
site_width = rows[0].getSite().getWidth()
search = int(SEARCH_UM * dbu)
moves = []
for inst in sorted(new_cells, key=lambda cell: cell.getName()):
    target_x, target_y = inst.getLocation()
    home = min(range(len(rows)), key=lambda index: abs(rows[index].getBBox().yMin() - target_y))
    candidates = []
    for index in range(max(0, home - SEARCH_ROWS), min(len(rows), home + SEARCH_ROWS + 1)):
        row = rows[index]
        origin = row.getBBox().xMin()
        first = max(origin, target_x - search)
        first = origin + (first - origin) // site_width * site_width
        for x in range(first, min(row.getBBox().xMax(), target_x + search), site_width):
            candidates.append((abs(x - target_x) + abs(row.getBBox().yMin() - target_y), index, x))
    candidates.sort()
    for distance, index, x in candidates:
        if site_fits(inst, index, x):
            occupied[row_of_y[rows[index].getBBox().yMin()]].add((x, 0, x + inst.getMaster().getWidth(), 0))
            inst.setPlacementStatus("PLACED")
            moves.append(distance)
            break
    else:
        fail(f"no reachable site within {SEARCH_UM} um and {SEARCH_ROWS} rows of {inst.getName()}")

print(f"ECO placement: {len(moves)} new cells placed, {sum(moves) / len(moves) / dbu:.1f} um from their start "
      f"on average, {max(moves) / dbu:.1f} um at most", flush=True)

# legality of the whole, without fill until the wires are in
design.evalTclString("check_placement -verbose")
design.evalTclString(f"write_db {OUTPUT_DB}")
