"""flow/scripts/wide_space_check.py on small layouts drawn here.

Each layout holds a lone 1 um square on every metal that the check reads, and the
lines of one case: two 10 um TopMetal2 lines 2,550 um long, as the core supply ring's
two sides run, 2.0 um apart (TM2.bR broken) and 5.0 um apart (met); 5.0 um TopMetal2
lines 2.0 um apart (no line is wide); wide TopMetal2 lines 2.0 um apart over 50 um
(the run is not long enough) and over 51 um; two 0.40 um Metal2 lines 0.22 um apart
(Mn.e broken, both lines wide), a 0.40 and a 0.20 um line (one wide) and two 0.39 um
lines (neither wide); Metal1 rails 0.44 um wide 0.20 um apart (M1.e); and two 12 um
Metal4 lines 0.50 um apart over 20 um (Mn.f; Mn.e asks only 0.24 um).
"""

import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

CHECK = Path(__file__).resolve().parents[2] / "flow/scripts/wide_space_check.py"
LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal2": (134, 0)}


def draw(path, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tympanum")
    for at, layer in enumerate(LAYERS.values()):
        top.shapes(layout.layer(*layer)).insert(db.DBox(-100.0 - 10 * at, -100.0, -99.0 - 10 * at, -99.0))
    for metal, (left, bottom, right, top_edge) in lines:
        top.shapes(layout.layer(*LAYERS[metal])).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(str(path))


def check(path):
    run = subprocess.run([sys.executable, str(CHECK), str(path), "tympanum"], capture_output=True, text=True)
    return run.returncode, run.stdout


@pytest.mark.parametrize("name, lines, rules", [
    ("rings_2um", [("TopMetal2", (340.0, 336.38, 2910.0, 346.38)), ("TopMetal2", (345.0, 348.38, 2900.0, 358.38))], ["TM2.bR"]),
    ("rings_5um", [("TopMetal2", (340.0, 333.38, 2910.0, 343.38)), ("TopMetal2", (345.0, 348.38, 2900.0, 358.38))], []),
    ("tm2_narrow_2um", [("TopMetal2", (0.0, 0.0, 2000.0, 5.0)), ("TopMetal2", (0.0, 7.0, 2000.0, 12.0))], []),
    ("tm2_run_50um", [("TopMetal2", (0.0, 0.0, 50.0, 10.0)), ("TopMetal2", (0.0, 12.0, 50.0, 22.0))], []),
    ("tm2_run_51um", [("TopMetal2", (0.0, 0.0, 51.0, 10.0)), ("TopMetal2", (0.0, 12.0, 51.0, 22.0))], ["TM2.bR"]),
    ("m2_both_wide", [("Metal2", (0.0, 0.0, 5.0, 0.40)), ("Metal2", (0.0, 0.62, 5.0, 1.02))], ["Mn.e"]),
    ("m2_one_wide", [("Metal2", (0.0, 0.0, 5.0, 0.40)), ("Metal2", (0.0, 0.62, 5.0, 0.82))], ["Mn.e"]),
    ("m2_none_wide", [("Metal2", (0.0, 0.0, 5.0, 0.39)), ("Metal2", (0.0, 0.61, 5.0, 1.00))], []),
    ("m1_rails", [("Metal1", (0.0, 0.0, 5.0, 0.44)), ("Metal1", (0.0, 0.64, 5.0, 1.08))], ["M1.e"]),
    ("m4_very_wide", [("Metal4", (0.0, 0.0, 20.0, 12.0)), ("Metal4", (0.0, 12.5, 20.0, 24.5))], ["Mn.f"]),
])
def test_wide_space_check(tmp_path, name, lines, rules):
    gds = tmp_path / f"{name}.gds"
    draw(gds, lines)
    code, text = check(gds)
    found = sorted(line.split()[2].removeprefix("rule/").rstrip(":") for line in text.splitlines() if line.startswith("WIDE FAIL rule/"))
    assert found == sorted(rules), text
    assert code == (1 if rules else 0), text
    assert text.splitlines()[-1].startswith("WIDE FAIL" if rules else "WIDE PASS"), text


def test_wide_space_check_unreadable(tmp_path):
    gds = tmp_path / "none.gds"
    gds.write_text("not a layout")
    code, text = check(gds)
    assert code == 1 and text.startswith("WIDE FAIL"), text


def test_wide_space_check_missing_layer(tmp_path):
    gds = tmp_path / "no_metal5.gds"
    layout = db.Layout()
    layout.create_cell("tympanum").shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
    layout.write(str(gds))
    code, text = check(gds)
    assert code == 1 and "has no" in text, text
