# Post-route ECO, last step: the routed database is checked, written as the stage's
# result, extracted again as sign-off extracts, and its timing and clk's delays are
# reported.
source flow/scripts/corners.tcl
source flow/scripts/extract.tcl
read_db $::env(RESULT_DIR)/5_3_eco_routed.odb
set via_resistance [lef_via_resistance]
source flow/scripts/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(BLOCK_DIR)/clock.tcl

check_placement -verbose
if { ![design_is_routed] } {
  design_is_routed -verbose
  utl::error FLW 82 "unrouted nets remain after the ECO (listed above; database in 5_3_eco_routed.odb)"
}
set antennas [check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt]
if { $antennas > 0 } {
  utl::error FLW 83 "$antennas nets break the antenna rule after the ECO ($::env(REPORT_DIR)/eco_antennas.rpt)"
}
write_db $::env(RESULT_DIR)/5_3_eco.odb

# extracted timing after the ECO
extract_corners $::env(RESULT_DIR)/5_3_eco_after $via_resistance
source flow/scripts/wire_rc.tcl
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -format end -group_path_count 3
report_checks -path_delay min -corner fast -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/scripts/clock_arrival.tcl
foreach clock_name $clock_balanced_clocks {
  lassign [clock_delays [get_clocks $clock_name]] entries unmatched
  set values [lsort -real [lmap entry $entries {lindex $entry 1}]]
  utl::info FLW 96 [format "%s after the ECO: %d registers from %.3f to %.3f ns, skew %.3f ns" \
    $clock_name [llength $values] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
