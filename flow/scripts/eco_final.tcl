source flow/scripts/corners.tcl
source flow/scripts/extract.tcl
read_db $::env(ECO_INPUT_DB)
set via_resistance [lef_via_resistance]
source flow/scripts/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# fill
# The fill goes back after the wires, so gaps without a new cell or diode get the same
# fill cells, by name and place, as before.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# checks on the routed ECO
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
if { ![design_is_routed] } {
  utl::error FLW 121 "unrouted nets remain after the ECO"
}
check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt

set result_dir $::env(ECO_RESULT_DIR)
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog $result_dir/6_final.v

# extracted timing
extract_corners $result_dir/6_final $via_resistance
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/final_limits.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORT_DIR)/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORT_DIR)/final_hold.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
