# clk's register delays on a build's global routes or on its extraction
#
# The route stage balances clk on the global routes' estimate, and make clock-check
# judges the skew on the extraction of the routed database. On run R31 the estimate
# put the registers 0.010 to 0.371 ns after the extraction (median 0.158 ns), most
# where a weak driver (a leaf buffer or a balance chain's sg13g2_buf_4) feeds a long
# wire: the chain ahead of lane 4's history read registers drove 0.26 pF on the
# estimate and 0.16 pF extracted. The offset fit (clock_offsets.py) takes each
# register's difference from the median difference, and the route stage's balance
# subtracts it (clock_balance.tcl).
#
# OFFSET_STAGE=route  the route stage's database (5_1_grt.odb), routed globally again
#                     with the route stage's layers and adjustments
# OFFSET_STAGE=final  the final database (6_final.odb) with the flow's extraction
#                     (6_final_slow.spef, 6_final_fast.spef)
# The delays go to OFFSET_FILE, a register clock pin and its delay in ns a line.
source flow/scripts/corners.tcl
set stage $::env(OFFSET_STAGE)
set build $::env(OFFSET_BUILD)
switch $stage {
  route { read_db $build/5_1_grt.odb }
  final { read_db $build/6_final.odb }
  default { utl::error FLW 110 "no offset stage $stage" }
}
source flow/scripts/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(BLOCK_DIR)/clock.tcl
if { $stage eq "route" } {
  set route_layers Metal2-[lindex [split $signal_layers -] 1]
  set_routing_layers -signal $route_layers -clock $route_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final_$corner.spef
  }
}
source flow/scripts/clock_arrival.tcl
lassign [clock_delays [get_clocks clk]] entries unmatched
if { $unmatched > 0 } {
  utl::error FLW 111 "$unmatched of clk's register clock pins without a path from its edge"
}
set out [open $::env(OFFSET_FILE) w]
foreach entry $entries {
  lassign $entry pin delay
  puts $out "[get_full_name $pin]\t[format %.4f $delay]"
}
close $out
utl::info FLW 112 "[llength $entries] clk register delays on the $stage database written to $::env(OFFSET_FILE)"
