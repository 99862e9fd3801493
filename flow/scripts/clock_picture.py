# Clock tree of clk over the floorplan, coloured by tree level
import collections
import os
import re
import sys

import klayout.QtCore as QtCore
import klayout.QtGui as QtGui
import odb


def fail(message):
    print(f"CLOCK PICTURE FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("expected three arguments: DATABASE PICTURE TITLE")
database_file, picture, title = sys.argv[1:]

# database
if not os.path.isfile(database_file):
    fail(f"no database {database_file}")
db = odb.dbDatabase.create()
odb.read_db(db, database_file)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"no block in {database_file}")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()

root_net = block.findNet("clk_in")
if root_net is None:
    fail(f"no net clk_in in {database_file}")
pad_output = root_net.getFirstOutput()
if pad_output is None:
    fail("net clk_in has no driver")
clock_pad = pad_output.getInst()


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def microns(box):
    return [value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


# buffer kinds by name, first match
buffer_kinds = (
    ("clkload", "dummy load"),
    ("clkbuf_skew_", "delay-balance buffer"),
    ("clkbuf_balance_", "rx_clk balance buffer"),
    ("clkbuf_cut_", "cut-off leaf buffer"),
    ("clkbuf_leaf_", "leaf buffer"),
    ("clkbuf_", "tree buffer"),
)


def buffer_kind(name):
    for prefix, kind in buffer_kinds:
        if name.startswith(prefix):
            return kind
    return "other buffer or inverter"


# clock network of clk
# A bypass mux passes clk on without adding a level, so its output net goes to the front
# of the queue and every cell gets the fewest buffers and gates from the root.
bypass_mux = re.compile(r"u_core\.u_clock_reset\.u_\w+_mux\.u_mux")
pad_location = centre(pad_output.getBBox())
net_driver = {root_net.getId(): (pad_location, 0)}
pending = collections.deque([root_net])
visited_nets = set()
cells = {}
tree_edges = []
leaf_edges = []
sinks = []
other_loads = collections.Counter()

while pending:
    net = pending.popleft()
    if net.getId() in visited_nets:
        continue
    visited_nets.add(net.getId())
    driver_location, level = net_driver[net.getId()]
    trunk = net.getNonDefaultRule() is not None

    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getName()
        master = inst.getMaster()
        master_name = master.getName()
        pin_name = iterm.getMTerm().getName()

        if master.isBlock():
            location = centre(iterm.getBBox())
            sinks.append(("SRAM clock pin", level, location))
            tree_edges.append((driver_location, location, level, trunk))
            continue

        if master_name.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            kind = buffer_kind(name)
            cell_level = level + 1
        elif master_name == "sg13g2_slgcp_1" and pin_name == "CLK":
            kind = "clock gate"
            cell_level = level + 1
        elif bypass_mux.fullmatch(name):
            kind = "bypass mux"
            cell_level = level
        elif iterm.getMTerm().getSigType() == "CLOCK":
            location = centre(inst.getBBox())
            sinks.append(("register clock pin", level, location))
            leaf_edges.append((driver_location, location))
            continue
        else:
            other_loads[f"{master_name}/{pin_name}"] += 1
            continue

        location = centre(inst.getBBox())
        if kind == "dummy load":
            leaf_edges.append((driver_location, location))
        else:
            tree_edges.append((driver_location, location, level, trunk))
        if name in cells:
            continue
        cells[name] = (kind, cell_level, location)
        for output in inst.getITerms():
            output_net = output.getNet()
            if not output.isOutputSignal() or output_net is None or output_net.getId() in net_driver:
                continue
            net_driver[output_net.getId()] = (location, cell_level)
            if kind == "bypass mux":
                pending.appendleft(output_net)
            else:
                pending.append(output_net)

if not any(kind == "register clock pin" for kind, _, _ in sinks):
    fail(f"no register clock pin on clk's network in {database_file}")

# counts per level and per kind
# Level 0 is shown only where something hangs on clk_in itself, as before the tree is built.
all_levels = [level for _, level, _ in cells.values()] + [level for _, level, _ in sinks]
first_level = min(1, min(all_levels))
top_level = max(1, max(all_levels))
levels = range(first_level, top_level + 1)
level_rows = (
    ("buffers", lambda kind: kind not in ("clock gate", "bypass mux", "dummy load")),
    ("of which delay-balance", lambda kind: kind == "delay-balance buffer"),
    ("clock gates", lambda kind: kind == "clock gate"),
    ("dummy loads", lambda kind: kind == "dummy load"),
)
level_counts = {}
for label, chosen in level_rows:
    level_counts[label] = [sum(1 for kind, level, _ in cells.values() if level == number and chosen(kind))
                           for number in levels]
level_counts["sinks"] = [sum(1 for _, level, _ in sinks if level == number) for number in levels]

kind_counts = collections.Counter(kind for kind, _, _ in cells.values())
kind_counts.update(kind for kind, _, _ in sinks)

print(f"clock network of clk from clk_in in {database_file}")
print(f"{'level':>5} {'buffers':>8} {'skew':>6} {'gates':>6} {'dummy':>6} {'sinks':>6}")
for column, number in enumerate(levels):
    row = [level_counts[label][column] for label in ("buffers", "of which delay-balance", "clock gates", "dummy loads", "sinks")]
    print(f"{number:>5} {row[0]:>8} {row[1]:>6} {row[2]:>6} {row[3]:>6} {row[4]:>6}")
print(f"{'kind':<28} {'count':>6}")
for kind, count in sorted(kind_counts.items()):
    print(f"{kind:<28} {count:>6}")
for load, count in sorted(other_loads.items()):
    print(f"{'other load ' + load:<28} {count:>6}")

# floorplan
die = microns(block.getDieArea())
core = microns(block.getCoreArea())
srams = []
pads = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        name = inst.getName().replace("\\", "")
        history = re.search(r"g_history\[(\d+)\]", name)
        label = f"history {history.group(1)}" if history else name.split(".")[-2].removeprefix("u_").replace("_", " ")
        srams.append((label, microns(inst.getBBox())))
    elif master.getType() in ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER"):
        pads.append(microns(inst.getBBox()))
if len(srams) != 10:
    fail(f"{len(srams)} SRAMs in {database_file}, expected 10")

# canvas
# Qt draws without a display here, through the offscreen platform.
os.environ["QT_QPA_PLATFORM"] = "offscreen"
application = QtGui.QGuiApplication.instance() or QtGui.QGuiApplication([sys.argv[0]])
width = 2400
margin = 20
scale = (width - 2 * margin) / (die[2] - die[0])
plan_top = 110
plan_height = int((die[3] - die[1]) * scale)
row_height = 30
table_top = plan_top + plan_height + 24
legend_top = table_top + row_height * 6 + 20
height = legend_top + 4 * 40 + margin

image = QtGui.QImage(width, height, QtGui.QImage.Format_RGB32)
image.fill(QtGui.QColor(255, 255, 255))
painter = QtGui.QPainter(image)
painter.setRenderHint(QtGui.QPainter.Antialiasing)


# Pixel positions are kept as pairs, since this binding gives QPointF's coordinates as
# attributes rather than methods.
def pixel(location):
    return (margin + (location[0] - die[0]) * scale, plan_top + (die[3] - location[1]) * scale)


def point(location):
    return QtCore.QPointF(*pixel(location))


def rectangle(box):
    left, top = pixel((box[0], box[3]))
    right, bottom = pixel((box[2], box[1]))
    return QtCore.QRectF(left, top, right - left, bottom - top)


def pen(red, green, blue, alpha=255, line_width=1.0):
    line = QtGui.QPen(QtGui.QBrush(QtGui.QColor(red, green, blue, alpha)), line_width)
    line.setJoinStyle(QtCore.Qt.MiterJoin)
    return line


def font(size, bold=False):
    lettering = QtGui.QFont("DejaVu Sans")
    lettering.setPixelSize(size)
    lettering.setBold(bold)
    return lettering


# Levels run from blue at the root through green and yellow to dark red at the deepest.
colour_stops = ((48, 18, 59), (70, 107, 227), (40, 187, 236), (50, 241, 152), (164, 252, 60),
                (237, 208, 58), (251, 128, 34), (210, 49, 5), (122, 4, 3))


def level_colour(level):
    fraction = (level - first_level) / max(top_level - first_level, 1) * (len(colour_stops) - 1)
    low = min(int(fraction), len(colour_stops) - 2)
    part = fraction - low
    return QtGui.QColor(*[int(round(a + (b - a) * part)) for a, b in zip(colour_stops[low], colour_stops[low + 1])])


# alpha and width of the nets above the leaves
net_styles = {"trunk net": (230, 3.0), "tree net": (180, 1.2)}

marker_sizes = {"tree buffer": 5, "leaf buffer": 5, "cut-off leaf buffer": 5, "rx_clk balance buffer": 5,
                "other buffer or inverter": 5, "delay-balance buffer": 7, "clock gate": 9, "bypass mux": 8,
                "dummy load": 4}


def marker(kind, position, fill):
    size = marker_sizes[kind]
    x, y = position
    painter.setBrush(QtGui.QBrush(fill))
    painter.setPen(pen(0, 0, 0, 255, 1.2))
    if kind == "clock gate":
        corners = [(x, y - size), (x + size, y + size * 0.8), (x - size, y + size * 0.8)]
    elif kind == "delay-balance buffer":
        corners = [(x, y - size), (x + size, y), (x, y + size), (x - size, y)]
    elif kind == "bypass mux":
        painter.setBrush(QtGui.QBrush(QtGui.QColor(255, 255, 255)))
        painter.setPen(pen(0, 0, 0, 255, 2.0))
        painter.drawRect(QtCore.QRectF(x - size, y - size, 2 * size, 2 * size))
        return
    elif kind == "dummy load":
        painter.setPen(pen(140, 0, 140, 255, 1.6))
        painter.drawLine(QtCore.QLineF(x - size, y - size, x + size, y + size))
        painter.drawLine(QtCore.QLineF(x - size, y + size, x + size, y - size))
        return
    else:
        painter.setPen(pen(0, 0, 0, 160, 0.6))
        painter.drawEllipse(QtCore.QPointF(x, y), size, size)
        return
    painter.drawPolygon(QtGui.QPolygonF([QtCore.QPointF(*corner) for corner in corners]))


# die, core, pads and SRAMs
painter.setBrush(QtGui.QBrush(QtGui.QColor(250, 250, 250)))
painter.setPen(pen(0, 0, 0, 255, 2.0))
painter.drawRect(rectangle(die))
painter.setBrush(QtGui.QBrush(QtGui.QColor(255, 255, 255)))
painter.setPen(pen(90, 90, 90, 255, 1.5))
painter.drawRect(rectangle(core))
painter.setBrush(QtGui.QBrush(QtGui.QColor(225, 225, 225)))
painter.setPen(pen(150, 150, 150, 255, 1.0))
for box in pads:
    painter.drawRect(rectangle(box))
painter.setBrush(QtGui.QBrush(QtGui.QColor(0, 0, 0)))
painter.drawRect(rectangle(microns(clock_pad.getBBox())))
painter.setFont(font(22, True))
pad_box = microns(clock_pad.getBBox())
pad_x, pad_y = pixel((pad_box[2], (pad_box[1] + pad_box[3]) / 2))
painter.setPen(pen(0, 0, 0))
painter.drawText(QtCore.QPointF(pad_x + 10, pad_y + 8), "clk pad")

painter.setBrush(QtGui.QBrush(QtGui.QColor(236, 236, 244)))
painter.setFont(font(20))
for label, box in srams:
    painter.setPen(pen(60, 60, 90, 255, 2.0))
    painter.drawRect(rectangle(box))
    painter.setPen(pen(110, 110, 140))
    painter.drawText(rectangle(box), int(QtCore.Qt.AlignCenter), label)

# leaf nets and registers
painter.setPen(pen(120, 120, 120, 22, 0.8))
for start, end in leaf_edges:
    painter.drawLine(QtCore.QLineF(point(start), point(end)))
painter.setPen(QtGui.QPen(QtCore.Qt.NoPen))
painter.setBrush(QtGui.QBrush(QtGui.QColor(150, 150, 150)))
for kind, _, location in sinks:
    if kind == "register clock pin":
        painter.drawEllipse(point(location), 1.3, 1.3)

# nets above the leaves
# Trunk nets, those with the non-default rule, are drawn wider.
painter.setBrush(QtGui.QBrush(QtCore.Qt.NoBrush))
for start, end, level, trunk in sorted(tree_edges, key=lambda edge: -edge[2]):
    alpha, line_width = net_styles["trunk net" if trunk else "tree net"]
    colour = level_colour(max(level, first_level))
    colour.setAlpha(alpha)
    painter.setPen(QtGui.QPen(QtGui.QBrush(colour), line_width))
    painter.drawLine(QtCore.QLineF(point(start), point(end)))

# cells, deepest first so the root stays on top
for kind, level, location in sorted(cells.values(), key=lambda cell: -cell[1]):
    marker(kind, pixel(location), level_colour(level))
painter.setBrush(QtGui.QBrush(QtGui.QColor(20, 20, 20)))
painter.setPen(pen(255, 255, 255, 255, 1.0))
for kind, _, location in sinks:
    if kind == "SRAM clock pin":
        x, y = pixel(location)
        painter.drawRect(QtCore.QRectF(x - 5, y - 5, 10, 10))

# title
painter.setPen(pen(0, 0, 0))
painter.setFont(font(40, True))
painter.drawText(QtCore.QPointF(margin, 52), title)
painter.setFont(font(22))
painter.drawText(QtCore.QPointF(margin, 90), f"clk from the clock pad's net clk_in, {len(visited_nets)} nets; database {database_file}")

# counts per level
# The header row doubles as the colour legend of the levels.
label_width = 300
column_width = (width - 2 * margin - label_width) / len(levels)
painter.setFont(font(min(20, int(column_width / 3.2))))
rows = (("level", None), ("buffers", "buffers"), ("of which delay-balance", "of which delay-balance"),
        ("clock gates", "clock gates"), ("dummy loads", "dummy loads"), ("sinks at this level", "sinks"))
for row, (label, key) in enumerate(rows):
    top = table_top + row * row_height
    painter.setPen(pen(0, 0, 0))
    painter.drawText(QtCore.QRectF(margin, top, label_width, row_height), int(QtCore.Qt.AlignVCenter), label)
    for column, number in enumerate(levels):
        cell = QtCore.QRectF(margin + label_width + column * column_width, top, column_width, row_height)
        if key is None:
            colour = level_colour(number)
            painter.fillRect(cell, colour)
            text_ink = 0 if colour.lightness() > 120 else 255
            painter.setPen(pen(text_ink, text_ink, text_ink))
            text = str(number)
        else:
            painter.setPen(pen(0, 0, 0))
            text = str(level_counts[key][column] or "")
        painter.drawText(cell, int(QtCore.Qt.AlignCenter), text)
painter.setPen(pen(180, 180, 180))
for row in range(1, len(rows)):
    top = table_top + row * row_height
    painter.drawLine(QtCore.QLineF(margin, top, width - margin, top))

# legend with counts per kind
legend = (
    ("tree buffer", "tree buffer (clkbuf_*)", kind_counts["tree buffer"]),
    ("leaf buffer", "leaf buffer (clkbuf_leaf_*)", kind_counts["leaf buffer"]),
    ("delay-balance buffer", "delay-balance buffer (clkbuf_skew_*)", kind_counts["delay-balance buffer"]),
    ("rx_clk balance buffer", "rx_clk balance buffer (clkbuf_balance_*)", kind_counts["rx_clk balance buffer"]),
    ("cut-off leaf buffer", "cut-off leaf buffer (clkbuf_cut_*)", kind_counts["cut-off leaf buffer"]),
    ("other buffer or inverter", "other buffer or inverter", kind_counts["other buffer or inverter"]),
    ("clock gate", "clock gate (sg13g2_slgcp_1)", kind_counts["clock gate"]),
    ("bypass mux", "bypass mux", kind_counts["bypass mux"]),
    ("dummy load", "dummy load (clkload*)", kind_counts["dummy load"]),
    ("register clock pin", "register clock pin", kind_counts["register clock pin"]),
    ("SRAM clock pin", "SRAM clock pin", kind_counts["SRAM clock pin"]),
    ("other load", "other load", sum(other_loads.values())),
    ("trunk net", "trunk net (non-default rule)", None),
    ("tree net", "net above the leaves", None),
    ("leaf net", "net to registers and dummy loads", None),
)
painter.setFont(font(20))
legend_width = (width - 2 * margin) / 4
sample_level = first_level + (top_level - first_level) * 4 // 5
for index, (kind, label, count) in enumerate(legend):
    left = margin + (index % 4) * legend_width
    middle = legend_top + (index // 4) * 40 + 20
    if kind in marker_sizes:
        marker(kind, (left + 14, middle), level_colour(sample_level))
    elif kind == "register clock pin":
        painter.setPen(QtGui.QPen(QtCore.Qt.NoPen))
        painter.setBrush(QtGui.QBrush(QtGui.QColor(150, 150, 150)))
        painter.drawEllipse(QtCore.QPointF(left + 14, middle), 2.5, 2.5)
    elif kind == "SRAM clock pin":
        painter.setBrush(QtGui.QBrush(QtGui.QColor(20, 20, 20)))
        painter.setPen(pen(255, 255, 255, 255, 1.0))
        painter.drawRect(QtCore.QRectF(left + 9, middle - 5, 10, 10))
    elif kind in net_styles:
        alpha, line_width = net_styles[kind]
        colour = level_colour(sample_level)
        colour.setAlpha(alpha)
        painter.setPen(QtGui.QPen(QtGui.QBrush(colour), line_width))
        painter.drawLine(QtCore.QLineF(left, middle, left + 28, middle))
    elif kind == "leaf net":
        painter.setPen(pen(190, 190, 190, 255, 0.8))
        painter.drawLine(QtCore.QLineF(left, middle, left + 28, middle))
    painter.setPen(pen(0, 0, 0))
    painter.drawText(QtCore.QPointF(left + 38, middle + 7), label if count is None else f"{label}: {count}")
painter.end()

# PNG
os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
if not image.save(picture, "PNG"):
    fail(f"could not write {picture}")
print(f"CLOCK PICTURE {picture}: {width} x {height} pixels, {len(cells)} clock cells, levels {first_level} to {top_level}, "
      f"{len(sinks)} sinks")
