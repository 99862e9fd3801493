# Workload power at one corner, with a sign-off run's activity
source $::env(BLOCK_SETUP)
set corner $::env(POWER_CORNER)
set work_dir $::env(POWER_WORK)
source flow/scripts/corner_views.tcl

read_db $::env(POWER_DB)

# A database ahead of routing has no extraction, so its wires come from the flow's
# estimate, on the global routes where the database holds them.
if { $::env(POWER_SPEF) ne "" } {
  read_spef $::env(POWER_SPEF)
} else {
  set wire_rc_scale 1.0
  source flow/scripts/wire_rc.tcl
  set_routing_layers -signal $signal_layers
  estimate_parasitics -$::env(POWER_PARASITICS)
}

# board loads and drivers, then the activity of every pin
# No clock is defined, as in sign-off's power check: every pin toggles at the
# rate that the workload's simulation gave it.
# The activity file keeps its figures in sign-off's own namespace.
source $::env(POWER_BOARD)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

report_power -digits 6

# core current
# The pads' own power is left out, as in sign-off's IR check, and the rest is
# drawn from VDD at the corner's supply voltage.
set power [sta::design_power [sta::cmd_scene]]
lassign $power internal switching leakage total
set pads [lindex $power 23]
regexp {_(\d+)p(\d+)V_} $::env(POWER_CORNER) -> volts fraction
set supply [expr {double("$volts.$fraction")}]
puts [format "POWER %s: %.2f mW, leakage %.3f mW, pads %.2f mW, core %.2f mW, %.2f mA at %.2f V" \
  $::env(POWER_CORNER) [expr {$total * 1e3}] [expr {$leakage * 1e3}] [expr {$pads * 1e3}] \
  [expr {($total - $pads) * 1e3}] [expr {($total - $pads) / $supply * 1e3}] $supply]

# clock network by kind
# Each instance's power counts its output net's switching, so a leaf buffer carries
# its registers' clock pins and its leaf wire.
set kinds {
  dummy_load {^clkload} {}
  clk_balance {^clkbuf_skew_} {}
  rx_balance {^clkbuf_balance_} {}
  cut_leaf {^clkbuf_cut_} {}
  leaf {^clkbuf_leaf_} {}
  tree {^clkbuf_} {}
  gate {} {^sg13g2_slgcp}
  register {} {^sg13g2_(sdf|df)}
  hold_delay {} {^sg13g2_dlygate}
}
set totals [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  foreach {kind name_pattern cell_pattern} $kinds {
    if { ($name_pattern ne "" && [regexp $name_pattern $name]) || ($cell_pattern ne "" && [regexp $cell_pattern $cell]) } {
      lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
      dict incr count $kind
      dict set totals $kind [expr {[expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0.0}] + $total}]
      break
    }
  }
}
foreach {kind name_pattern cell_pattern} $kinds {
  if { [dict exists $totals $kind] } {
    puts [format "KIND %-12s %6d cells %8.3f mW" $kind [dict get $count $kind] [expr {[dict get $totals $kind] * 1e3}]]
  } else {
    puts [format "KIND %-12s %6d cells %8.3f mW" $kind 0 0.0]
  }
}
