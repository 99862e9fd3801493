# Tympanum-CDA revision B sign-off: the saturating error counters, as an ECO on
# the base's routed database

include = ["signoff/tympanum.limits.toml", "signoff/tympanum_common.toml", "signoff/tympanum_revb_frozen.toml"]
design = "build/revb/src/design.json"

[files]
synth = "build/revb/1_synth.v"
odb = "build/revb/6_final.odb"
gds = "build/revb/6_final.gds"

# chip benches beside the top-level bench, on revision B's sources
[[extra_bench]]
top = "tympanum_rx_stop_tb"
files = ["build/revb/src/tb/tympanum_rx_stop_tb.sv"]
plusargs = ["+test=status_stop", "+test=window_stop"]

[[extra_bench]]
top = "tympanum_report_tb"
files = ["build/revb/src/tb/tympanum_report_tb.sv"]
plusargs = ["+test=status_split", "+test=clear_in_step", "+test=status_full"]

# ECO size
# The goals stand in tympanum_revb_frozen.toml, which make revb-frozen writes from the
# netlist step's count on the base that this build made (flow/scripts/eco_frozen.py),
# because the start database's repair buffers on the changed registers' old cones
# follow the base's route: R27's base gave 221 removed cells and R28's 222. The rule
# is R27's. The repair's buffers on the new nets may add a tenth to the new cells
# (523 cone gates and isolation buffers in R27), and they and the kept nets whose
# wires lie over a new pin an eighth to the nets with changed pins and the removed
# cells' nets (855 in R27). No kept cell may move.

# deliberate test bug: a clock trunk net of revision B loses its wires
[[fault]]
name = "cut_trunk_wire"
build = "openroad -python -exit eco/revb/faults/cut_trunk_wire.py"
command = "make revb-wire-check"
says = "WIRES FAIL"
needs = ["build/revb/6_final.odb", "build/tympanum/6_final.odb", "build/revb/reports/eco_routed_nets.txt", "build/revb/reports/eco_netlist.json"]
