source flow/scripts/platform.tcl
read_db $::env(RESULT_DIR)/3_power.odb
source flow/scripts/wire_rc.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# global placement
# Timing-driven placement is on unless make is given TIMING_DRIVEN=0.
set placement_args {}
if { $::env(TIMING_DRIVEN) } {
  lappend placement_args -timing_driven
}
global_placement -routability_driven -density $place_density {*}$placement_args

# scan chains
source flow/scripts/scan_stitch.tcl

# supplies of the buffers that timing-driven placement inserts
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $::env(RESULT_DIR)/4_1_global.odb
