# Post-route ECO
#
# The repairs before detailed routing see global routes. Nets that the detailed
# router took round SRAM row B came out longer, with loads up to 730 fF and setup
# misses to -1.38 ns at sign-off (run R4). This part times the extracted detailed
# routes at both corners, repairs on them, and routes again only the nets that it
# changed.
#
# It runs in the route stage's own session (route.tcl), after the detailed route.
# The detailed router routes incrementally only within the session that routed the
# design: read back from the database in a new session, it stopped on its own jogs
# onto the SRAMs' off-grid pins (DRT-1010), and with those nets cleared it routed
# every net again over the old wires (393,770 violations after the first pass).
#
# Needs: via_resistance (extract.tcl's lef_via_resistance, read before setRC.tcl),
# route_args, and the settings of the block's eco.tcl.

source $::env(BLOCK_DIR)/eco.tcl

# parasitics of the detailed routes
# Extracted as sign-off extracts them (extract.tcl). The nets that the repair
# changes are estimated from their global routes.
estimate_parasitics -global_routing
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

# pins of each routed net, by their cells and places
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}
set wired [dict create]
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    dict set wired [$net getName] [net_pins $net]
  }
}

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

global_route -start_incremental
detailed_placement
global_connect

# Nets whose pins were changed or moved lose their detailed wires.
set changed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if { [dict exists $wired $name] && [$net getWire] ne "NULL" \
    && [net_pins $net] ne [dict get $wired $name] } {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
utl::info FLW 70 "$changed routed nets changed by the repair lose their wires"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt
check_placement -verbose

estimate_parasitics -global_routing
eco_report "after repair, on global routes"

# detailed route of the changed nets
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
