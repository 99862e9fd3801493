# Tympanum-CDA layout stream
# pylint: disable=undefined-variable

import glob
import os
import re
import sys
import time

import pya

START = time.time()


def log(message):
    print(f"[{time.time() - START:7.1f} s] {message}", flush=True)


# KLayout exits with 0 on sys.exit with a message, so failures print and exit with 1.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# DEF with the kit's LEFs
# The LEFs are named by absolute path, since the technology file finds them relative to
# the DEF's folder and a stream from elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef")]
lef_files += sorted(f for f in glob.glob(os.path.join(platform, "lef", "*.lef")) if not f.endswith("sg13g2_tech.lef"))
options.lefdef_config.lef_files = lef_files

source = pya.Layout()
source.read(def_file, options)
top_name = design
source_top = source.cell(top_name)
if source_top is None:
    fail(f"no cell {top_name} in {def_file}")
log(f"read {def_file}")

# cell layouts
# Every cell but the top and the DEF's vias is emptied, and the kit's GDS fills it again.
for cell in source.each_cell():
    if cell.cell_index() != source_top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = [os.path.join(platform, "gds", name) for name in ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
used = {source.cell(index).name for index in source_top.each_child_cell()}
gds_files += sorted(os.path.join(platform, "gds", f"{name}.gds") for name in used if name.startswith("RM_IHPSG13_"))
for path in gds_files:
    source.read(path)
    log(f"read {path}")

layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell(top_name)
top.copy_tree(source_top)
source = None

# The SRAMs' layouts hold empty placeholder cells of the bit array.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
if empty:
    fail(f"cells without layout: {' '.join(sorted(empty))}")
if len(list(layout.top_cells())) != 1:
    fail("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))


def layer(number, datatype):
    return layout.layer(number, datatype)


# die area and rows from the DEF
rows = pya.Region()
row_spans = []
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = 1000 // int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = pya.Box(*[int(value) * scale for value in re.findall(r"-?\d+", line)])
        elif line.startswith("ROW "):
            fields = line.split()
            x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
            row_spans.append((y * scale, x * scale, (x + count * step) * scale))
        elif line.startswith("COMPONENTS"):
            break
row_height = min(b[0] - a[0] for a, b in zip(sorted(row_spans), sorted(row_spans)[1:]) if b[0] > a[0])
for y, x0, x1 in row_spans:
    rows.insert(pya.Box(x0, y, x1, y + row_height))
rows.merge()
log(f"die {die.width() / 1000:.2f} x {die.height() / 1000:.2f} um")

# seal ring
# The kit's PCell draws the ring inside its edge box, so it is given the die less that
# box on each side. Its shapes are flattened into the top cell, so the stream holds no
# cell that the database lacks.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("no SG13_dev library; run klayout with -n sg13g2 and KLAYOUT_PATH set to the kit")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
seal = layout.add_pcell_variant(library, declaration.id(), {
    "l": f"{die.width() / 1000 - 2 * edge_box}u",
    "w": f"{die.height() / 1000 - 2 * edge_box}u",
})
seal_box = layout.cell(seal).bbox()
instance = top.insert(pya.CellInstArray(seal, pya.Trans(die.left - seal_box.left, die.bottom - seal_box.bottom)))
instance.flatten()
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
edge_seal = pya.Region(top.shapes(layer(39, 0)))
if edge_seal.is_empty():
    fail("the seal ring PCell drew no EdgeSeal")
log(f"seal ring {edge_seal.bbox()}")

# fill
# Fill shapes go straight into the top cell on each layer's filler datatype, on a grid
# from the die's origin. Each layer's free region is the space inside the seal ring,
# away from the pad ring, less every drawn shape grown by the kit's filler spacing.
store = pya.DeepShapeStore()
store.threads = int(threads)


def drawn(*layers, within=None):
    """Shapes of the layers, hierarchical, or flat where they touch the region within"""
    region = pya.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if within is None:
            region += pya.Region(shapes, store)
        else:
            shapes.region = within
            region += pya.Region(shapes)
    return region


def boxes(cells):
    region = pya.Region()
    for instance in top.each_inst():
        if cells.match(instance.cell.name):
            region.insert(instance.bbox())
    return region.merged()


def fill(region, number, fill_box, pitch_x, pitch_y, footprint=None):
    """Fill the region with fill_box (um) on a pitch, return the filled region.

    The fill cell's footprint, fill_box unless given, is what lands on the grid from
    the die's origin and must fit in the region."""
    target = layer(number, 22)
    fill_cell = layout.create_cell(f"FILL_{number}")
    box = pya.DBox(*fill_box).to_itype(layout.dbu)
    fill_cell.shapes(target).insert(box)
    footprint_box = box if footprint is None else pya.DBox(*footprint).to_itype(layout.dbu)
    scratch = layout.create_cell(f"FILL_{number}_SCRATCH")
    origin = pya.Point(die.left, die.bottom)
    scratch.fill_region(region, fill_cell.cell_index(), footprint_box, pya.Vector(int(pitch_x / layout.dbu), 0),
                        pya.Vector(0, int(pitch_y / layout.dbu)), origin)
    # Flattening with pruning removes the fill cell too.
    scratch.flatten(-1, True)
    filled = pya.Region(scratch.shapes(target))
    top.shapes(target).insert(scratch.shapes(target))
    layout.delete_cell(scratch.cell_index())
    return filled


def um(value):
    return int(round(value / layout.dbu))


# The seal ring's inner edge, less the kit's 4.9 um from Activ to the ring.
inside = edge_seal.holes().sized(-um(5.5))
pads = boxes(re.compile(r"sg13g2_IOPad|sg13g2_Corner|bondpad_")).sized(um(1.0))
pad_ring = pads + boxes(re.compile(r"sg13g2_Filler")).sized(um(1.0))
srams = boxes(re.compile(r"RM_IHPSG13_")).sized(um(1.0))
trans = drawn((26, 0))
no_fill = drawn((160, 0))
chip_area = die.width() * die.height()

# Metal1 to Metal5: 3 um squares at 3.6 um on Metal1 and Metal2 and 2.6 um squares at
# 4.2 um on Metal3 to Metal5, which the SRAMs and pads already bring near the 60%
# ceiling, then 1 um squares at 1.42 um between the wires (the kit's 0.42 um filler
# space), 0.44 um from other shapes. At 1.44 um, the 800 um window from (1600, 400) held
# 24.96% of Metal2 in R4's layout, against 25%.
# The small squares keep every 800 um window of the lane band over 25%, where the routes
# leave little room for the large ones (run R3). The SRAMs keep their own Metal1 to
# Metal4, and the pad cells their metal, while the pad ring's fillers take fill.
for number, name, size, pitch in ((8, "Metal1", 3.0, 3.6), (10, "Metal2", 3.0, 3.6), (30, "Metal3", 2.6, 4.2),
                                  (50, "Metal4", 2.6, 4.2), (67, "Metal5", 2.6, 4.2)):
    blocked = drawn((number, 0), (number, 2)).sized(um(0.44)) + drawn((number, 23), (number, 24))
    blocked += trans.sized(um(1.1)) + no_fill
    free = inside - pads - blocked
    if number != 67:
        free -= srams
    free.flatten()
    large = fill(free, number, (0, 0, size, size), pitch, pitch)
    fill(free - large.sized(um(0.44)), number, (0, 0, 1.0, 1.0), 1.42, 1.42)
    log(f"{name} filled")

# TopMetal1 and TopMetal2: 6 um squares at 9.2 um, 3.1 um from other shapes.
for number, name in ((126, "TopMetal1"), (134, "TopMetal2")):
    blocked = drawn((number, 0), (number, 2)).sized(um(3.1)) + drawn((number, 23), (number, 24))
    blocked += trans.sized(um(5.0)) + no_fill
    fill((inside - pads - blocked).flatten(), number, (0, 0, 6.0, 6.0), 9.2, 9.2)
    log(f"{name} filled")

# Activ and GatPoly: 3.6 um Activ squares at 5 um outside the rows and wells, each under
# a GatPoly square that encloses it by 0.2 um. A GatPoly filler that crosses an Activ
# filler breaks GFil.j at every crossing, so the two either nest or stay apart. The
# GatPoly square's footprint is the Activ square, so both land on one grid, and its free
# region is 0.2 um smaller to match; placed by its own box, each GatPoly square sat
# 0.2 um up and right of its Activ square, and R4's layout broke GFil.j 72,660 times.
# The front-end layers are read only where they touch that space.
feol_free = (inside - rows.sized(um(1.2)) - srams - pad_ring - no_fill).merged()
near = feol_free.sized(um(2.0))
wells = drawn((31, 0), (32, 0), within=near)
trans_near = drawn((26, 0), within=near)
blocked = drawn((1, 0), (1, 2), within=near).sized(um(0.5)) + drawn((5, 0), (6, 0), within=near).sized(um(1.2))
blocked += wells.sized(um(1.1)) + trans_near.sized(um(1.1)) + drawn((46, 21), within=near).sized(um(1.6))
blocked += drawn((1, 23), within=near)
fill(feol_free - blocked, 1, (0, 0, 3.6, 3.6), 5.0, 5.0)
log("Activ filled")
blocked = drawn((1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0), within=near).sized(um(1.2))
blocked += wells.sized(um(1.2)) + trans_near.sized(um(1.2)) + drawn((5, 23), within=near)
fill((feol_free - blocked).sized(-um(0.2)), 5, (-0.2, -0.2, 3.8, 3.8), 5.0, 5.0, footprint=(0, 0, 3.6, 3.6))
log("GatPoly filled")

# densities over the die
for name, number in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                     ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
    region = drawn((number, 0), (number, 22)).merged()
    log(f"density {name:10s} {100.0 * region.area() / chip_area:6.2f} %")

# No write time in the headers, so that a rebuild gives the same checksum
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output, options)
log(f"wrote {output}")
