"""Space beside wide metal lines on a GDS: the kit's rules M1.e, M1.f, Mn.e, Mn.f and TM2.bR.

SG13G2 layout rules, sections 5.16 Metal1, 5.17 Metal(n) and 5.25 TopMetal2: where
at least one of two lines is wider than a width w and they run side by side for
more than a length l, they lie at least s apart.

  rule     layers              w (um)   l (um)   s (um)
  M1.e     Metal1              0.30     1.0      0.22
  M1.f     Metal1              10.0     10.0     0.60
  Mn.e     Metal2 to Metal5    0.39     1.0      0.24
  Mn.f     Metal2 to Metal5    10.0     10.0     0.60
  TM2.bR   TopMetal2           5.0      50.0     5.0   (recommended)

The figures are read from the kit's rule values, where its KLayout deck reads them.

That deck measures each of these rules from the whole layer to its parts wider than
w with shielding on. A line wider than w lies in both of those layers, so when both
lines are wide, each one's own edges shield the pair and the deck finds nothing: two
10 um TopMetal2 rings 2.0 um apart over 2,550 um, or two 0.40 um Metal2 lines 0.22
um apart, give it no marker. This check takes the same two layers with shielding
off, on the whole GDS with every cell, and counts each pair of facing edges once.

Usage: $PYTHON_EXE wide_space_check.py GDS TOP [RULE ...]   (default: every rule)
Prints 'WIDE FAIL rule/NAME ...' for each marker and a last line 'WIDE PASS' or
'WIDE FAIL'; exits 1 on a marker, an unknown rule, missing rule values or a GDS
that it can't read.
"""

import json
import os
import sys
from pathlib import Path

import klayout.db as db

# rule: (layers as GDS layer/datatype drawing, kit value keys: space, width, run)
RULES = {
    "M1.e": ({"Metal1": (8, 0)}, "M1_e", "M1_e_w", "M1_e_cr"),
    "M1.f": ({"Metal1": (8, 0)}, "M1_f", "M1_f_w", "M1_f_cr"),
    "Mn.e": ({"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}, "Mn_e", "Mn_e_w", "Mn_e_cr"),
    "Mn.f": ({"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}, "Mn_f", "Mn_f_w", "Mn_f_cr"),
    "TM2.bR": ({"TopMetal2": (134, 0)}, "TM2_bR", "TM2_bR_w", "TM2_bR_cr"),
}


def fail(message):
    print(f"WIDE FAIL {message}")
    sys.exit(1)


def rule_values():
    """The kit's rule values: its default table, with its technology table over it, as the deck reads them."""
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    klayout = Path(pdk) / "ihp-sg13g2/libs.tech/klayout"
    values = {}
    for path in (klayout / "tech/drc/rule_decks/sg13g2_tech_default.json", klayout / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
        try:
            values.update(json.loads(path.read_text()).get("drc_rules", {}))
        except (OSError, ValueError) as error:
            fail(f"can't read the kit's rule values in {path}: {error}")
    return values


def main():
    if len(sys.argv) < 3:
        fail("usage: wide_space_check.py GDS TOP [RULE ...]")
    path, top_name, names = sys.argv[1], sys.argv[2], sys.argv[3:] or list(RULES)
    if unknown := [name for name in names if name not in RULES]:
        fail(f"no rule {', '.join(unknown)}; the rules are {', '.join(RULES)}")
    values = rule_values()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}")
    top, dbu = layout.cell(top_name), layout.dbu
    store = db.DeepShapeStore()
    store.threads = int(os.environ.get("WIDE_THREADS", "4"))
    markers, measured = [], []
    for name in names:
        layers, space_key, width_key, run_key = RULES[name]
        try:
            space, width, run = (float(values[key]) for key in (space_key, width_key, run_key))
        except (KeyError, TypeError, ValueError):
            fail(f"the kit gives no value for {space_key}, {width_key} or {run_key}")
        for layer_name, (number, datatype) in layers.items():
            index = layout.find_layer(number, datatype)
            if index is None:
                fail(f"{path} has no {layer_name} drawing layer {number}/{datatype}")
            metal = db.Region(top.begin_shapes_rec(index), store)
            if metal.is_empty():
                fail(f"{top_name} holds no {layer_name}")
            half = round(width / 2 / dbu)
            wide = metal.sized(-half).sized(half)
            # separation_check(other, d, whole_edges, metrics, ignore_angle, min_projection, max_projection, shielded)
            pairs = metal.separation_check(wide, round(space / dbu), False, db.Metrics.Euclidian, None,
                                           round(run / dbu) + 1, None, False)
            boxes = sorted({(box.left, box.bottom, box.right, box.top) for box in (pair.bbox() for pair in pairs.each())})
            for left, bottom, right, top_edge in boxes:
                markers.append(f"rule/{name}: {layer_name} space under {space} um beside a line wider than {width} um "
                               f"over more than {run} um at ({(left + right) / 2 * dbu:.2f}, {(bottom + top_edge) / 2 * dbu:.2f}), "
                               f"{(right - left) * dbu:.2f} x {(top_edge - bottom) * dbu:.2f} um")
            measured.append(f"{name} on {layer_name} {len(boxes)}")
    for marker in markers:
        print(f"WIDE FAIL {marker}")
    if markers:
        fail(f"{len(markers)} markers in {top_name} of {path}: {', '.join(measured)}")
    print(f"WIDE PASS: every space beside a wide line meets its rule in {top_name} of {path}; markers: {', '.join(measured)}")


if __name__ == "__main__":
    main()
