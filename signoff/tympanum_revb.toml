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
# database, by the netlist step's count (make revb, build/revb/reports/eco_record.txt):
# the 64 changed registers' new cones have 421 gates fed by 102 kept nets, each through
# an isolation buffer, 221 gates of the start database drove only the old D inputs,
# and 634 nets change their pins. The repair's buffers on the new nets may add a tenth
# to the 523 new cells, and they and the kept nets whose wires lie over a new pin an
# eighth to the 855 nets, which count the removed gates' nets too. No kept cell may
# move. The trials' first goals (463 cells and 850 nets) came before the isolation
# buffers, and the release run is the first to be judged on these.
[[goal]]
figure = "cells_added"
max = 575

[[goal]]
figure = "cells_removed"
max = 221

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 962

# deliberate test bug: a clock trunk net of revision B loses its wires
[[fault]]
name = "cut_trunk_wire"
build = "openroad -python -exit eco/revb/faults/cut_trunk_wire.py"
command = "make revb-wire-check"
says = "WIRES FAIL"
needs = ["build/revb/6_final.odb", "build/tympanum/6_final.odb", "build/revb/reports/eco_routed_nets.txt", "build/revb/reports/eco_netlist.json"]
