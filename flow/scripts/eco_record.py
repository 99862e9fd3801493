# Record of a functional ECO: the cells added, removed and resized and the nets routed,
# from the netlist and routing steps' own lists.

import json
import os
import sys

REPORT_DIR = sys.argv[1]
OUTPUT = sys.argv[2]


# The post-route repair (eco_post.tcl) keeps its own lists in eco_post, which add to
# the first route's.
def read_lines(name):
    lines = []
    for folder in (REPORT_DIR, os.path.join(REPORT_DIR, "eco_post")):
        path = os.path.join(folder, name)
        if folder == REPORT_DIR or os.path.exists(path):
            with open(path) as handle:
                lines += [line.strip() for line in handle if line.strip() and line.strip() not in lines]
    return lines


with open(os.path.join(REPORT_DIR, "eco_netlist.json")) as handle:
    record = json.load(handle)
neighbours = read_lines("eco_neighbours.txt")
repair = read_lines("eco_repair_cells.txt")
changed = read_lines("eco_repair_nets.txt")
post_nets = os.path.join(REPORT_DIR, "eco_post", "eco_nets.txt")
if os.path.exists(post_nets):
    with open(post_nets) as handle:
        changed += [line.strip() for line in handle if line.strip() and line.strip() not in changed]
diodes = read_lines("eco_diodes.txt")
routed = read_lines("eco_routed_nets.txt")

lines = [
    "# Functional ECO record, written by flow/scripts/eco_record.py",
    f"registers changed: {len(record['registers'])}",
    f"new cone gates: {record['cone_gates']}, from {record['leaf_nets']} leaf nets and {record['constant_nets']} constants",
    f"cells added: {len(record['added_cells']) + len(repair) + len(diodes)} ({len(record['added_cells'])} cone gates and ties, "
    f"{len(repair)} repair buffers, {len(diodes)} antenna diodes)",
    f"cells removed: {len(record['removed_cells'])}",
    "cells resized: none of the kept cells (the repair sizes new cells only)",
    f"nets routed: {len(routed)} ({len(changed)} with changed pins, {len(neighbours)} held nets over new pins)",
    "",
    "## cells added (instance, master, gate of the new synthesis)",
]
lines += [f"{name} {master} {source}" for name, master, source in record["added_cells"]]
lines += [f"{line} repair" for line in repair]
lines += [f"{name} sg13g2_antennanp antenna diode" for name in diodes]
lines += ["", "## cells removed (instance, master)"]
lines += [f"{name} {master}" for name, master in record["removed_cells"]]
lines += ["", "## nets routed with changed pins"]
lines += changed
lines += ["", "## held nets routed again, over a new pin"]
lines += neighbours
with open(OUTPUT, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:8]))
