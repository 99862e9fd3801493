source flow/scripts/corners.tcl
read_db $::env(RESULT_DIR)/5_1_cts.odb
source flow/scripts/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $::env(BLOCK_DIR)/clock.tcl

# routing layers
# Metal1 holds the cells' pins and rails, so global routing starts on Metal2. The
# detailed router still reaches the pins on Metal1.
set route_layers Metal2-[lindex [split $signal_layers -] 1]
set_routing_layers -signal $route_layers -clock $route_layers

# The capacity left to signals on each layer. Metal2 runs under every pin column and
# Metal3 beside it, so their crowding is what slows the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# global route
# Overflow stops the run here, before any detailed routing.
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# rebuffer chains
# repair_timing can string dozens of rebuffer cells in series where a net turns round
# an SRAM row, and then fails on that path. R10's worst path ran through 31 buf_1 in
# 30 um (-0.40 ns after extraction). The chains go, and sizing repairs what is left.
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if { ($driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]])
         || ([llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]) } {
      lappend names [$inst getName]
    }
  }
  utl::info FLW 55 "[llength $names] chained rebuffer cells removed"
  # remove_buffers without names takes every buffer, the clock trees' too.
  if { [llength $names] > 0 } {
    remove_buffers {*}$names
  }
}

# electrical repair with the test pins free
# The fitted wire RC misses single nets by 12% at the median (run R5F's fit), and
# SRAM pins still came 0.05 ns over their 0.595 ns limit with 15% in hand (run R9).
# Every mode holds scan_en and test_mode constant, so the resizer leaves their nets
# alone, yet sign-off judges their slew. A 1.6 mm scan enable net on a buf_1 reached
# 2.94 ns (run R9).
proc repair_electrical {} {
  set margin 25
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# repair on global-route parasitics
repair_electrical
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100
remove_rebuffer_chains
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffering
repair_hold $clock_hold_margin $hold_repair_skipped_clocks $hold_repair_skipped_pins
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt
global_connect

# clock delays on the global routes
# After the first repair, so that the enables' slack is that of repaired paths, and
# after a detailed placement in this session, without which insert_buffer stopped on a
# floating-point exception in the placer's legal position check. The repairs after
# rerouting take up the new skew. With clk's tree by structure the block sets no
# passes here, and the ECO stage balances on sign-off's extraction instead.
set balance_parasitics -global_routing
set clock_balance_window $clock_route_balance_window
source flow/scripts/clock_balance.tcl
foreach clock_name $clock_balanced_clocks {
  balance_clock $clock_name $clock_route_balance_passes
}

# bypass mux inputs delayed
# On the leaner tree this balance delays clk's registers by about 0.4 ns, and the taps
# that the clock stage chose then left the capture-mode port registers 0.73 ns apart
# (R28, limit 0.5 ns).
source flow/scripts/clock_taps.tcl
global_route -start_incremental
if { [delay_mux_inputs] > 0 } {
  rule_former_leaves
}
detailed_placement
global_route -end_incremental -allow_congestion
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# full global route after the balance
# The balance's incremental routes allow congestion, and the detailed router refuses
# guides that an incremental route left congested (DRT-0352 on run R33 and trial T14,
# each after six GRT-0115 warnings). The whole design is routed again here, ahead of
# the antenna repair, so that the diodes go in on the routes that the detailed router
# follows: with this full route after the antenna repair (R34) the router's check found
# 125 antenna nets and 357 diodes went in, here (trial T15) 36 nets and 81 diodes.
# Overflow stops the run here as it does at the first route. The balance's figures
# on the new routes are reported, with no pass; the ECO stage closes the skew on the
# extraction.
global_route -congestion_report_file $::env(REPORT_DIR)/congestion_balance.rpt -verbose
foreach clock_name $clock_balanced_clocks {
  balance_clock $clock_name 0
}

# antennas
# Diodes go in with 20% in hand. Two rounds after detailed routing left one Metal2
# net at a ratio of 227 against 200 (run R9).
set antenna_margin 20
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion_antenna.rpt
global_connect

# repair after rerouting
# The incremental routes take nets that cross SRAM row B round through the middle
# channel or the east passage, and drivers sized for the direct path then broke the
# slew limit by up to 6 ns and setup by 4 ns after detailed routing (run R3).
# After the clock balance's buffers and the antenna diodes, repair_design refused to
# start on the global routes' estimate alone (EST-0104, inconsistent parasitics state),
# and a placement estimate ahead of it clears that state.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_electrical
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100
remove_rebuffer_chains
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffering
repair_hold $clock_hold_margin $hold_repair_skipped_clocks $hold_repair_skipped_pins

# capture-mode setup (capture_setup.tcl)
# The hold cells on capture-mode paths under the sizing repair's margin take the
# fastest master that keeps their func hold at the hold repair's margin.
source flow/scripts/capture_setup.tcl
relieve_capture_setup $route_setup_margin $clock_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion_final.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_db $::env(RESULT_DIR)/5_1_grt.odb

# detailed route
# Each further antenna round reruns the router's first passes. Three rounds left one net
# at a ratio of 205 against 200 on run R21 after a diode in the third, so five at most.
set route_args [list -output_drc $::env(REPORT_DIR)/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt

if { ![design_is_routed] } {
  utl::error FLW 60 "unrouted nets remain"
}
write_db $::env(RESULT_DIR)/5_2_route.odb
