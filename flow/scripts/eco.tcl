# Post-route ECO
#
# The repairs before detailed routing see global routes. Nets that the detailed
# router took round SRAM row B came out longer, with loads up to 730 fF and setup
# misses to -1.38 ns at sign-off (run R4). This stage times the extracted detailed
# routes at both corners, repairs on them, and routes the design again.
#
# Every signal net is routed again, from a new global route. The detailed router
# routes incrementally only in the session that routed the design: read back from
# the database, it stopped on its own jogs onto the SRAMs' off-grid pins
# (DRT-1010), and with those nets cleared it routed every net again over the old
# wires (393,770 violations after the first pass). In the route stage's session,
# the resizer stopped on the mix of global-route and extracted parasitics
# (EST-0104, run R6).

source flow/scripts/corners.tcl
source flow/scripts/extract.tcl
read_db $::env(RESULT_DIR)/5_2_route.odb
set via_resistance [lef_via_resistance]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $::env(BLOCK_DIR)/clock.tcl

set route_layers Metal2-[lindex [split $signal_layers -] 1]
set_routing_layers -signal $route_layers -clock $route_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set route_args [list -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1]

source $::env(BLOCK_DIR)/eco.tcl

# parasitics of the detailed routes
# Extracted as sign-off extracts them (extract.tcl). The nets that the repair
# changes are estimated from placement.
estimate_parasitics -placement
extract_corners $::env(RESULT_DIR)/5_3_eco_before $via_resistance
source $platform_dir/setRC.tcl

proc eco_report { label } {
  puts "ECO $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report "before repair"

# capture mode's half-period paths
# In capture mode the divided clock's falling-edge register and the lock-up
# latches launch on the falling edge of clk, so their paths into clk's registers
# have half a period, where the functional mode gives them more. This session
# holds them to half a period, as capture does.
set half_period [expr {$clock_period_ns / 2.0}]
foreach register_pattern $capture_half_period_registers {
  set_max_delay $half_period -from [get_cells $register_pattern] -to [get_clocks clk]
}

repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_hold $eco_hold_margin $hold_repair_skipped_clocks

# delay cells on listed pins
# With both corners loaded, the divided clock's captures read the slow corner's
# latency at the fast corner too, so hold repair can't judge them. Each listed pin
# gets a delay cell of its own, sized from sign-off's figures at each corner alone.
foreach {pin_name cell} $eco_hold_delay_pins {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set name eco_hold_[regsub -all {[^A-Za-z0-9]} [get_full_name $pin] _]
  insert_buffer -buffer_cell $cell -net $net -load_pins $pin -buffer_name $name -net_name ${name}_net
  utl::info FLW 72 "$cell before $pin_name"
}

detailed_placement
global_connect
check_placement -verbose

# a new route of every signal net
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 70 "$cleared signal nets cleared for the new route"
global_route -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt -verbose
estimate_parasitics -global_routing
eco_report "after repair, on the new global routes"
repair_antennas sg13g2_antennanp -iterations 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco_antenna.rpt
global_connect
check_placement -verbose

# detailed route
detailed_route {*}$route_args
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt

if { ![design_is_routed] } {
  utl::error FLW 71 "unrouted nets remain after the ECO"
}
write_db $::env(RESULT_DIR)/5_3_eco.odb
