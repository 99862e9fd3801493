"""TopMetal2 spacing beside wide lines on a GDS: the kit's recommended rule TM2.bR.

SG13G2 layout rules, section 5.25 TopMetal2, TM2.bR: the space between TopMetal2
lines, where at least one line is wider than 5.0 um and the parallel run is more
than 50.0 um, is at least 5.0 um. The core supply rings and the straps are such
lines.

The kit's KLayout deck measures this rule from all of TopMetal2 to its parts wider
than 5.0 um with shielding on, and a wide line lies in both of those layers, so
its own edges shield it: the deck finds nothing between two 10 um rings 2.0 um
apart over 2,550 um. This check takes the same two layers, the whole of
TopMetal2 drawing merged and its parts wider than 5.0 um, with shielding off,
and counts each pair of facing edges once.

Usage: $PYTHON_EXE tm2_check.py GDS TOP
Prints 'TM2 FAIL ...' for each marker and a last line 'TM2 PASS' or 'TM2 FAIL';
exits 1 on a marker or on a GDS that it can't read.
"""

import sys

import klayout.db as db

LAYER = (134, 0)         # TopMetal2 drawing
WIDE_UM = 5.0            # a line wider than this
SPACE_UM = 5.0           # needs this space
RUN_UM = 50.0            # over a parallel run of more than this


def fail(message):
    print(f"TM2 FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: tm2_check.py GDS TOP")
    path, top_name = sys.argv[1:]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}")
    top = layout.cell(top_name)
    index = layout.find_layer(*LAYER)
    if index is None:
        fail(f"{path} has no TopMetal2 drawing layer {LAYER[0]}/{LAYER[1]}")
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"{top_name} holds no TopMetal2")
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    # separation_check(other, d, whole_edges, metrics, ignore_angle, min_projection, max_projection, shielded)
    pairs = metal.separation_check(wide, round(SPACE_UM / dbu), False, db.Metrics.Euclidian, None,
                                   round(RUN_UM / dbu) + 1, None, False)
    boxes = sorted({(box.left, box.bottom, box.right, box.top) for box in (pair.bbox() for pair in pairs.each())})
    for left, bottom, right, top_edge in boxes:
        print(f"TM2 FAIL rule/TM2.bR: space under {SPACE_UM} um beside a line wider than {WIDE_UM} um over more than "
              f"{RUN_UM} um at ({(left + right) / 2 * dbu:.2f}, {(bottom + top_edge) / 2 * dbu:.2f}), "
              f"{(right - left) * dbu:.2f} x {(top_edge - bottom) * dbu:.2f} um")
    if boxes:
        fail(f"{len(boxes)} TM2.bR markers in {top_name} of {path}")
    print(f"TM2 PASS: no TopMetal2 space under {SPACE_UM} um beside a line wider than {WIDE_UM} um over more than "
          f"{RUN_UM} um in {top_name} of {path} ({metal.count()} merged shapes, {wide.count()} of them with wide parts)")


if __name__ == "__main__":
    main()
