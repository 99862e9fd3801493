"""Hold and delay cells by class of hold path, from the tables of make hold-analysis."""

import os
import re
import sys
from collections import defaultdict

COLUMNS = [
    "cell", "master", "class", "slack_ns", "check", "launch_clock", "capture_clock", "startpoint",
    "endpoint", "transition", "launch_gate", "capture_gate", "common_point", "launch_ns", "capture_ns",
]
CLASSES = [
    "scan chain neighbours",
    "clk, within one gate's subtree",
    "clk, between two gates' subtrees",
    "clk, gated to ungated",
    "clk, ungated to gated",
    "clk, both ungated",
    "into an SRAM",
    "out of an SRAM",
    "from a port",
    "to a port",
    "other",
    "no constrained path",
]
CLOCK_PAIR = re.compile(r"^\S+ -> \S+$")


def fail(message):
    print(f"HOLD ANALYSIS FAIL: {message}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_table(path):
    try:
        with open(path) as source:
            lines = source.read().split("\n")
    except OSError as error:
        fail(f"no table {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    session = {"path": path, "rows": []}
    header = {}
    for index, line in enumerate(lines):
        where = f"{path} line {index + 1}"
        match = re.fullmatch(r"# (database|signoff|mode|corner) (\S+)", line)
        if match:
            header[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r"# worst_hold_slack_ns (\S+) (\S+)", line)
        if match:
            session["worst_slack"] = number(match.group(1), where)
            session["signoff_slack"] = number(match.group(2), where)
            continue
        match = re.fullmatch(r"# seconds (\d+) (\d+)", line)
        if match:
            session["seconds"] = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.fullmatch(r"# cells (\d+)", line)
        if match:
            if index != len(lines) - 1:
                fail(f"{where}: the cell count is not the last line")
            session["cells"] = int(match.group(1))
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            fail(f"{where}: unparsed line: {line}")
        row = dict(zip(COLUMNS, fields))
        if row["class"] not in CLASSES and not CLOCK_PAIR.match(row["class"]):
            fail(f"{where}: unknown class '{row['class']}'")
        if row["class"] != "no constrained path":
            for column in ("slack_ns", "launch_ns", "capture_ns"):
                row[column] = number(row[column], where)
        session["rows"].append(row)
    for key in ("database", "signoff", "mode", "corner"):
        if key not in header:
            fail(f"{path} names no {key}")
    for key in ("worst_slack", "seconds", "cells"):
        if key not in session:
            fail(f"{path} is incomplete, without its {key} line")
    if len(session["rows"]) != session["cells"]:
        fail(f"{path} has {len(session['rows'])} rows for {session['cells']} cells")
    names = [row["cell"] for row in session["rows"]]
    if len(set(names)) != len(names):
        fail(f"{path} lists a cell twice")
    session.update(header)
    return session


def class_order(name):
    if name in CLASSES:
        return (CLASSES.index(name), name)
    return (CLASSES.index("clk, both ungated") + 0.5, name)


def statistics(values):
    if not values:
        return "-", "-"
    return f"{sum(values) / len(values):.3f}", f"{max(values):.3f}"


def main():
    if len(sys.argv) < 3:
        fail("usage: hold_analysis.py REPORT TABLE...")
    report_path = sys.argv[1]
    if os.path.exists(report_path):
        os.remove(report_path)
    sessions = [read_table(path) for path in sys.argv[2:]]

    first = sessions[0]
    cells = {row["cell"] for row in first["rows"]}
    for session in sessions[1:]:
        for key in ("database", "signoff"):
            if session[key] != first[key]:
                fail(f"{session['path']} reads {session[key]}, {first['path']} {first[key]}")
        if {row["cell"] for row in session["rows"]} != cells:
            fail(f"{session['path']} and {first['path']} list different cells")
    seen = set()
    for session in sessions:
        key = (session["mode"], session["corner"])
        if key in seen:
            fail(f"{session['path']} repeats {key[0]} at {key[1]}")
        seen.add(key)

    out = []
    out.append(f"Hold and delay cells of {first['database']}")
    out.append(f"sign-off run {first['signoff']}")
    out.append("")
    out.append("1. Sessions")
    out.append("")
    out.append("Each mode and corner is timed in its own openroad session with that corner's Liberty,")
    out.append("sign-off's extraction of the corner and the mode's OCV derates. The worst hold slack")
    out.append("of the whole design is held to sign-off's figure within 1 ps.")
    out.append("")
    out.append(f"{'mode':8} {'corner':16} {'cells':>6} {'worst_hold_ns':>13} {'signoff_ns':>10} "
               f"{'timing_s':>8} {'paths_s':>7}")
    for session in sessions:
        out.append(f"{session['mode']:8} {session['corner']:16} {session['cells']:6d} "
                   f"{session['worst_slack']:13.4f} {session['signoff_slack']:10.4f} {session['seconds'][0]:8d} "
                   f"{session['seconds'][1]:7d}")
    out.append("")

    out.append("2. Cells by the hold path that they serve")
    out.append("")
    out.append("A cell belongs to the path of least hold slack through its output in that mode and")
    out.append("corner. Endpoints and paths count distinct endpoint pins and distinct paths (start,")
    out.append("end and transition). Launch and capture are the clock latencies from the last pin that")
    out.append("the two clock paths share, the driver of their first common net, to the launching and")
    out.append("capturing clock pins, and skew is capture less launch. Their mean and max are taken")
    out.append("over the class's paths. Slack is the class's worst hold slack as routed, with the")
    out.append("cells. The timer checks hold at the flops' scan data pins with scan_en held low as")
    out.append("well, so a chain's paths count as scan chain neighbours in every mode.")
    out.append("")
    table_format = "{:8} {:16} {:34} {:>6} {:>9} {:>6} {:>11} {:>10} {:>12} {:>11} {:>9} {:>8} {:>8}"
    out.append(table_format.format("mode", "corner", "class", "cells", "endpoints", "paths", "launch_mean",
                                   "launch_max", "capture_mean", "capture_max", "skew_mean", "skew_max",
                                   "slack_ns"))
    others = []
    unconstrained = []
    for session in sessions:
        by_class = defaultdict(list)
        for row in session["rows"]:
            by_class[row["class"]].append(row)
        for name in sorted(by_class, key=class_order):
            rows = by_class[name]
            if name == "no constrained path":
                out.append(table_format.format(session["mode"], session["corner"], name, len(rows),
                                               "-", "-", "-", "-", "-", "-", "-", "-", "-"))
                unconstrained.append((session, rows))
                continue
            paths = {}
            for row in rows:
                paths[(row["startpoint"], row["endpoint"], row["transition"])] = row
            launch = [row["launch_ns"] for row in paths.values()]
            capture = [row["capture_ns"] for row in paths.values()]
            skew = [row["capture_ns"] - row["launch_ns"] for row in paths.values()]
            out.append(table_format.format(
                session["mode"], session["corner"], name, len(rows),
                len({row["endpoint"] for row in rows}), len(paths), *statistics(launch),
                *statistics(capture), *statistics(skew), f"{min(row['slack_ns'] for row in rows):.3f}"))
            if name == "other":
                others.extend((session, row) for row in rows)
        out.append(table_format.format(session["mode"], session["corner"], "all hold and delay cells",
                                       len(session["rows"]), "", "", "", "", "", "", "", "", "").rstrip())
    out.append("")

    out.append("3. Cells of class other")
    out.append("")
    if not others:
        out.append("None in any mode or corner.")
    for session, row in others:
        out.append(f"{session['mode']} {session['corner']} {row['cell']} ({row['master']}): {row['check']} "
                   f"{row['launch_clock']} -> {row['capture_clock']}, {row['startpoint']} to {row['endpoint']}, "
                   f"slack {row['slack_ns']:.3f} ns")
    out.append("")

    out.append("4. Cells that no constrained path passes through")
    out.append("")
    if not unconstrained:
        out.append("None in any mode or corner.")
    for session, rows in unconstrained:
        out.append(f"{session['mode']} {session['corner']}: {', '.join(row['cell'] for row in rows)}")
    out.append("")
    out.append("HOLD ANALYSIS DONE")

    with open(report_path, "w") as target:
        target.write("\n".join(out) + "\n")
    print(f"report in {report_path}")


main()
