"""flow/scripts/tm2_check.py on small layouts drawn here: two 10 um TopMetal2 lines
2,550 um long, as the core supply ring's two sides run, at 2.0 um (the rule is broken
once) and at 5.0 um (met); 5.0 um lines at 2.0 um (no line is wide, met); and wide
lines 2.0 um apart over 50 um (the run is not long enough, met) and over 51 um (broken)."""

import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

CHECK = Path(__file__).resolve().parents[2] / "flow/scripts/tm2_check.py"


def draw(path, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tympanum")
    layer = layout.layer(134, 0)
    for left, bottom, right, top_edge in lines:
        top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(str(path))


def check(path):
    run = subprocess.run([sys.executable, str(CHECK), str(path), "tympanum"], capture_output=True, text=True)
    return run.returncode, run.stdout


@pytest.mark.parametrize("name, lines, markers", [
    ("rings_2um", [(340.0, 336.38, 2910.0, 346.38), (345.0, 348.38, 2900.0, 358.38)], 1),
    ("rings_5um", [(340.0, 333.38, 2910.0, 343.38), (345.0, 348.38, 2900.0, 358.38)], 0),
    ("narrow_2um", [(0.0, 0.0, 2000.0, 5.0), (0.0, 7.0, 2000.0, 12.0)], 0),
    ("short_run", [(0.0, 0.0, 50.0, 10.0), (0.0, 12.0, 50.0, 22.0)], 0),
    ("run_51um", [(0.0, 0.0, 51.0, 10.0), (0.0, 12.0, 51.0, 22.0)], 1),
])
def test_tm2_check(tmp_path, name, lines, markers):
    gds = tmp_path / f"{name}.gds"
    draw(gds, lines)
    code, text = check(gds)
    found = [line for line in text.splitlines() if line.startswith("TM2 FAIL rule/TM2.bR")]
    assert len(found) == markers, text
    assert code == (1 if markers else 0), text
    assert text.splitlines()[-1].startswith("TM2 FAIL" if markers else "TM2 PASS"), text


def test_tm2_check_unreadable(tmp_path):
    gds = tmp_path / "none.gds"
    gds.write_text("not a layout")
    code, text = check(gds)
    assert code == 1 and text.startswith("TM2 FAIL"), text
