# Tympanum-CDA revision B sign-off: the saturating error counters, as an ECO on
# release 1.1's routed database

include = ["signoff/tympanum.limits.toml", "signoff/tympanum_common.toml", "signoff/tympanum_revb_frozen.toml"]
design = "build/revb/src/design.json"

[files]
synth = "build/revb/1_synth.v"
odb = "build/revb/6_final.odb"
gds = "build/revb/6_final.gds"

# ECO size
# Set before the release run from the patch, revision B's synthesis and the start
# database, by the netlist step's first count (make revb, build/revb/reports/eco_record.txt):
# the 64 changed registers' new cones have 421 gates, 221 gates of the start database
# drove only their old D inputs, and 532 nets change their pins. The repair's buffers
# on the new nets may add a tenth to the cells, and they and the kept nets whose wires
# lie over a new pin an eighth to the nets, whose count also takes the removed gates'
# 221 nets. No kept cell may move.
[[goal]]
figure = "cells_added"
max = 463

[[goal]]
figure = "cells_removed"
max = 221

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 850

# deliberate test bug: a clock trunk net of revision B loses its wires
[[fault]]
name = "cut_trunk_wire"
build = "openroad -python -exit eco/revb/faults/cut_trunk_wire.py"
command = "make revb-wire-check"
says = "WIRES FAIL"
needs = ["build/revb/6_final.odb", "build/tympanum/6_final.odb", "build/revb/reports/eco_routed_nets.txt", "build/revb/reports/eco_netlist.json"]
