source flow/scripts/platform.tcl
read_db $::env(RESULT_DIR)/$::env(REPORT_DB)
source flow/scripts/wire_rc.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# setup at the slow corner
set worst_slack [sta::worst_slack -max]
set total_slack [sta::total_negative_slack -max]
set violating_endpoints [sta::endpoint_violation_count max]

# utilization
# Cells exclude fill and decap. The SRAMs count as used area.
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [$master getType] eq "BLOCK" } {
    set sram_area [expr {$sram_area + $area}]
  } elseif { [$master isCore] && ![$master isFiller] && ![string match sg13g2_decap_* [$master getName]] } {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]

set report [open $::env(REPORT_FILE) w]
puts $report [format "mode                 %s" $::env(MODE)]
puts $report [format "database             %s" $::env(REPORT_DB)]
puts $report [format "worst_setup_slack_ns %.3f" [expr {$worst_slack}]]
puts $report [format "total_setup_slack_ns %.3f" [expr {$total_slack}]]
puts $report [format "setup_violations     %d" $violating_endpoints]
puts $report [format "slew_violations      %d" [sta::max_slew_violation_count]]
puts $report [format "cap_violations       %d" [sta::max_capacitance_violation_count]]
puts $report [format "die_um               %.2f x %.2f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "core_um              %.2f x %.2f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $report [format "cells                %d" $cell_count]
puts $report [format "cell_area_um2        %.0f" $cell_area]
puts $report [format "sram_area_um2        %.0f" $sram_area]
puts $report [format "utilization_pct      %.1f" [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORT_FILE).paths
report_check_types -max_slew -max_capacitance -violators > $::env(REPORT_FILE).limits
