# Tympanum-CDA chip sign-off

include = ["signoff/tympanum.limits.toml", "signoff/tympanum_common.toml"]
design = "design.json"

[files]
synth = "build/tympanum/1_synth.v"
odb = "build/tympanum/6_final.odb"
gds = "build/tympanum/6_final.gds"

# chip benches beside the top-level bench, whose cases can't stop rx_clk right after a
# byte or sweep a packet's arrival across a cycle
[[extra_bench]]
top = "tympanum_rx_stop_tb"
files = ["tb/tympanum_rx_stop_tb.sv"]
plusargs = ["+test=status_stop", "+test=window_stop"]

[[extra_bench]]
top = "tympanum_report_tb"
files = ["tb/tympanum_report_tb.sv"]
plusargs = ["+test=status_split", "+test=clear_in_step", "+test=status_full"]

# faults of the project's own checks
# deliberate test bugs: history SRAM 4 turned to R0, and the first two rx_data pads swapped
[[fault]]
name = "turned_history_sram"
build = "env FLOORPLAN_DB=build/tympanum/4_1_global.odb DAMAGE=orientation DAMAGED_DB=build/tympanum/4_1_global.odb openroad -no_init -no_splash -exit tests/faults/damage_floorplan.tcl"
command = "make -o build/tympanum/4_1_global.odb check-floorplan"
says = "FAIL orientation/"
needs = ["build/tympanum/4_1_global.odb"]

[[fault]]
name = "swapped_rx_pads"
build = "env FLOORPLAN_DB=build/tympanum/4_1_global.odb DAMAGE=pads DAMAGED_DB=build/tympanum/4_1_global.odb openroad -no_init -no_splash -exit tests/faults/damage_floorplan.tcl"
command = "make -o build/tympanum/4_1_global.odb check-floorplan"
says = "FAIL pads/south"
needs = ["build/tympanum/4_1_global.odb"]

# deliberate test bug: scan chain 3 passes by one of its flops
[[fault]]
name = "scan_chain_short_by_one"
build = "env SCAN_DB=build/tympanum/4_2_placed.odb openroad -no_init -no_splash -exit tests/faults/break_scan_chain.tcl"
command = "make scan-sim"
says = "SCAN FAIL chain 3:"
needs = ["build/tympanum/4_2_placed.odb", "build/tympanum/reports/scan_chains.txt"]

# deliberate test bug: the report memory's write pointer loses its reset
[[fault]]
name = "write_pointer_without_reset"
build = "sed -i \"/write_pointer <= '0;/d\" rtl/tympanum_formatter.sv"
command = "make reset-sim"
says = "RESET FAIL"

# deliberate test bug: one via array of the hand-made grid carries 20% more current
[[fault]]
name = "via_over_em_limit"
build = "sed -i 's/,1.000e-03$/,1.200e-03/' tests/cases/em/VDD.current.csv"
command = "make em-check EM_DB=tests/cases/em/grid.def EM_DIR=tests/cases/em"
says = "EM FAIL"

# deliberate test bug: the net from the clk pad loses its non-default rule
# Each clock fault runs only the items it damages, since the whole check fails on a
# tree that misses its skew target.
[[fault]]
name = "clock_root_without_rule"
build = "openroad -no_init -no_splash -exit tests/faults/damage_clock_trunk.tcl"
command = "make clock-check CLOCK_ITEMS=trunk/rule"
says = "FAIL trunk/rule"
needs = ["build/tympanum/6_final.odb"]

# deliberate test bug: the net into the first clock gate's clock pin loses its non-default rule
[[fault]]
name = "gate_clock_net_without_rule"
build = "openroad -no_init -no_splash -exit tests/faults/damage_gate_clock_net.tcl"
command = "make clock-check CLOCK_ITEMS=trunk/rule"
says = "FAIL trunk/rule"
needs = ["build/tympanum/6_final.odb"]

# deliberate test bug: a signal wire 0.30 um from the longest clock trunk wire
[[fault]]
name = "signal_wire_beside_trunk"
build = "env DAMAGE=spacing openroad -no_init -no_splash -exit tests/faults/damage_clock_tree.tcl"
command = "make clock-check CLOCK_ITEMS=trunk/spacing"
says = "FAIL trunk/spacing"
needs = ["build/tympanum/6_final.odb"]

# deliberate test bug: a delay cell in place of the tree buffer over half of clk_div8's registers
[[fault]]
name = "slow_divided_clock_branch"
build = "env DAMAGE=skew openroad -no_init -no_splash -exit tests/faults/damage_clock_tree.tcl"
command = "make clock-check CLOCK_ITEMS=skew/clk_div8"
says = "FAIL skew/clk_div8"
needs = ["build/tympanum/6_final.odb"]

# deliberate test bug: a signal net from the rx_data[0] pad gains a wire on TopMetal1
[[fault]]
name = "signal_above_metal5"
build = "openroad -no_init -no_splash -exit tests/faults/damage_signal_layer.tcl"
command = "make layer-check"
says = "LAYER FAIL"
needs = ["build/tympanum/6_final.odb"]

# deliberate test bug: the scan bench's tester strobes one period after the capture edge
[[fault]]
name = "one_period_strobe"
build = "bash tests/faults/one_period_strobe.sh"
command = "make scan-sim"
says = "SCAN FAIL outputs strobed 7.512 ns"
needs = ["build/tympanum/4_2_placed.odb", "build/tympanum/reports/scan_chains.txt"]

# deliberate test bug: the scan bench's tester raises scan_en 2.488 ns before the first shift edge
[[fault]]
name = "late_scan_en_rise"
build = "bash tests/faults/late_scan_en_rise.sh"
command = "make scan-sim"
says = "SCAN FAIL scan_en moved 2.488 ns before a shift edge"
needs = ["build/tympanum/4_2_placed.odb", "build/tympanum/reports/scan_chains.txt"]

# deliberate test bug: a 10 um TopMetal2 line 2.0 um beside the core supply ring's south side
[[fault]]
name = "topmetal2_line_beside_ring"
build = "bash tests/faults/wide_line_beside_ring.sh"
command = "make wide-space-check"
says = "WIDE FAIL rule/TM2.bR"
needs = ["build/tympanum/6_final.gds"]

# deliberate test bug: the tx_clk pad and the east edge's first VDD pad trade places
[[fault]]
name = "tx_clk_pad_on_the_east"
build = "openroad -no_init -no_splash -exit tests/faults/damage_pads.tcl"
command = "make pad-check"
says = "FAIL south_row: position 16 holds VDD"
needs = ["build/tympanum/6_final.odb"]
