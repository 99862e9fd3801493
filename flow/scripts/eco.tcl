source flow/scripts/corners.tcl
source flow/scripts/extract.tcl
read_db $::env(RESULT_DIR)/5_2_route.odb
set via_resistance [lef_via_resistance]
source flow/scripts/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $::env(BLOCK_DIR)/clock.tcl
source $::env(BLOCK_DIR)/eco.tcl

set route_layers Metal2-[lindex [split $signal_layers -] 1]
set_routing_layers -signal $route_layers -clock $route_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set block [ord::get_db_block]

proc eco_report { label } {
  utl::info FLW 80 "ECO $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -corner slow -format end -group_path_count 3
  report_checks -path_delay min -corner fast -format end -group_path_count 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Each net's pins with their cells' masters and places, to find what the repair changed
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc inst_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set pins_before [net_pins]
set masters_before [inst_masters]

# bypass mux inputs behind a clock gate
# The clock stage hangs each bypass mux's clk input from the net above its nearest leaf
# (clock_taps.tcl). On run R43's tree that net lay below a gate clone, so in test mode
# the ready register took clk only while the clone's enable was 1, and the gate-level
# bench of reset_chip's capture part saw bytes leave with tx_ready at 0. Such an input
# moves to the nearest clk tree net with room and no gate above it.
proc behind_clock_gate { net } {
  for {set level 0} {$level < 32} {incr level} {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if { [$master getName] in $::clock_gate_cells } {
      return 1
    }
    if { [$master getType] ne "CORE" } {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

foreach {pin_name leaf_pattern} $clock_mux_register_inputs {
  set sink [sta::sta_to_db_pin [get_pins $pin_name]]
  set old_net [$sink getNet]
  if { ![behind_clock_gate $old_net] } {
    continue
  }
  lassign [$sink getAvgXY] found x y
  set nearest ""
  set nearest_distance inf
  foreach net [$block getNets] {
    if { ![regexp {^clknet_(leaf_[0-9]+_clk_in_regs|group_[0-9]+|trunk_[0-9]+_[0-9]+)$} [$net getName]]
         || [llength [$net getITerms]] > $clock_cluster_size || [behind_clock_gate $net] } {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if { $distance < $nearest_distance } {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 105 "no clk tree net with room and no gate above it for $pin_name"
  }
  $sink disconnect
  $sink connect $nearest
  utl::info FLW 104 [format "%s moved from %s, behind a clock gate, to %s, %.0f um away" \
    $pin_name [$old_net getName] [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}

# sign-off's parasitics
# The routed nets were extracted as sign-off extracts them in a session of their own
# (extract.tcl), since extraction leaves the router's jogs onto off-grid pins as
# non-orthogonal wires that the detailed router then refuses (DRT-1010). Nets that
# the repair changes are estimated from placement until they are routed.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULT_DIR)/5_3_eco_before_$corner.spef
}
eco_report "before repair"

# clock balance on sign-off's extraction
# The route stage balances on the global routes, and two full global routes of one
# tree put single registers up to 0.2 ns apart (trial T16), so clk's skew is closed
# here, where each register's delay is that of the extraction. As at the earlier
# stages, balancing only adds buffers ahead of early subtrees (clock_balance.tcl), and
# every sink counts, since make clock-check counts every one. The new buffers' nets are
# estimated from placement until they are routed, so a pass plans with the stage
# delay's bound and the next times the tree again. The repairs below take up what the
# new delays do to setup and hold.
set balance_parasitics -spef
set clock_balance_window $eco_balance_window
set clock_balance_outlier_share 0
source flow/scripts/clock_balance.tcl
foreach clock_name $clock_balanced_clocks {
  balance_clock $clock_name $eco_balance_passes
}

# repair
# Slew and load are repaired only where a pin breaks its limit. Fanout was settled at
# the route stage: the resizer counts antenna diodes as loads, which sign-off counts as
# capacitance only, and R16's two fanout misses in this session were such diodes.
unset_case_analysis [get_ports {scan_en test_mode}]
with_output_to_variable electrical_violations {
  report_check_types -max_slew -max_capacitance -violators
}
# The output pads' board side is left out: its 10 pF lies beyond the pads' Liberty
# limits by design, and sign-off judges those pins by their delay tables' range.
set core_violations 0
foreach line [split $electrical_violations "\n"] {
  if { [regexp {VIOLATED} $line] && ![regexp {^\S+/pad\s} $line] } {
    incr core_violations
  }
}
if { $core_violations > 0 } {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
} else {
  utl::info FLW 89 "no slew or load pin over its limit inside the pad ring"
}

# drivers still over a limit
# On R38's routed database an sg13g2_inv_1 drove 1,240 um round SRAM row B to one
# load, 0.31 pF against 0.30 on this extraction and 313 fF on sign-off's, and
# repair_design reported the pin and left it (RSZ-0036, nothing resized or
# buffered on it). Such a driver gets a buffer beside it that takes the long wire.
with_output_to_variable electrical_violations {
  report_check_types -max_slew -max_capacitance -violators
}
set long_nets [dict create]
foreach line [split $electrical_violations "\n"] {
  if { [regexp {^(\S+)\s.*VIOLATED} $line -> pin_name] && ![regexp {/pad$} $pin_name] } {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    if { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
      dict set long_nets [$net getName] [$net getFirstOutput]
    }
  }
}
set number 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^max_cap([0-9]+)$} [$inst getName] -> index] && $index >= $number } {
    set number [expr {$index + 1}]
  }
}
dict for {name driver} $long_nets {
  lassign [$driver getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $eco_long_net_buffer -net [get_nets [string map {[ \[ ] \]} $name]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_long_net]
  if { [catch {$buffer getMaster}] } {
    set buffer [sta::sta_to_db_inst $buffer]
  }
  $buffer rename max_cap$number
  utl::info FLW 97 "$name: max_cap$number ($eco_long_net_buffer) beside its driver [[$driver getInst] getName]"
  incr number
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_false_path -setup -to [get_clocks $eco_skipped_clocks]
# Pin swaps and gate clones reconnect pins, which in a session read from a database
# stopped the resizer with a segmentation fault in the global router's net update
# (R23, three clock gate enables at -0.10 ns): the repair only sizes.
# On R28's routed database the resizer still crashed on its first sizing move here
# (signal 11, with and without buffer removal), which ended the build. A setup miss
# is therefore reported and left to sign-off, and the route stage's margin is what
# keeps it away.
if { [sta::worst_slack -max] < -$eco_setup_margin } {
  utl::warn FLW 93 [format "setup miss of %.3f ns on sign-off's extraction left unrepaired" [sta::worst_slack -max]]
} else {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_pin_swap -skip_gate_cloning
}
unset_path_exceptions -setup -to [get_clocks $eco_skipped_clocks]

# Hold on the skipped clocks' launches and captures and on the skipped pins is repaired
# at the clock stage, one corner a session (cts_corner.tcl). With both corners loaded
# their figures are not sign-off's (corners.tcl), so they stay out.
if { [llength $hold_repair_skipped_pins] > 0 } {
  set_false_path -hold -to [get_pins $hold_repair_skipped_pins]
}
set_false_path -hold -to [get_clocks $hold_repair_skipped_clocks]
set_false_path -hold -from [get_clocks $hold_repair_skipped_clocks]
set kept [get_cells -quiet sram_input_*]
if { [llength $kept] > 0 } {
  unset_dont_touch $kept
}
repair_timing -hold -hold_margin $eco_hold_margin
if { [llength $kept] > 0 } {
  set_dont_touch $kept
}
unset_path_exceptions -hold -to [get_clocks $hold_repair_skipped_clocks]
unset_path_exceptions -hold -from [get_clocks $hold_repair_skipped_clocks]
if { [llength $hold_repair_skipped_pins] > 0 } {
  unset_path_exceptions -hold -to [get_pins $hold_repair_skipped_pins]
}

# antenna pins that the route stage's diodes left
# On run R42's routed database a 212 um Metal2 run to a hold cell's input kept a
# cumulative area ratio of 268 against 200 through five rounds of diodes, which the
# router joined to the net away from that run. A buffer beside such a pin takes the
# run on its larger gate, and the ECO routes both nets again.
check_antennas -report_file $::env(REPORT_DIR)/eco_antennas_before.rpt
set antenna_pins {}
set antenna_nets {}
set antenna_net ""
set antenna_pin ""
set report [open $::env(REPORT_DIR)/eco_antennas_before.rpt]
foreach line [split [read $report] "\n"] {
  if { [regexp {^\s*Net:\s+(\S+)} $line -> net_name] } {
    set antenna_net $net_name
  } elseif { [regexp {^\s*Pin:\s+(\S+)} $line -> pin_name] } {
    set antenna_pin $pin_name
  } elseif { [regexp {VIOLATED} $line] && [lsearch -exact $antenna_pins $antenna_pin] < 0 } {
    lappend antenna_pins $antenna_pin
    lappend antenna_nets $antenna_net
  }
}
close $report
set number 0
foreach pin_name $antenna_pins net_name $antenna_nets {
  set pin [get_pins $pin_name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $eco_antenna_buffer -net [get_nets $net_name] -load_pins $pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_antenna]
  if { [catch {$buffer getMaster}] } {
    set buffer [sta::sta_to_db_inst $buffer]
  }
  $buffer rename antenna_buffer$number
  utl::info FLW 98 "$pin_name breaks the antenna rule: antenna_buffer$number ($eco_antenna_buffer) ahead of it"
  incr number
}

# legalisation of new and resized cells only, and the nets to route again
# Unchanged cells are locked while the new and resized ones are legalised. A net is
# routed again when one of its pins changed cell, moved or is new.
set masters_after [inst_masters]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
       && [dict get $masters_before $name] eq [dict get $masters_after $name] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

set changed_cells 0
set cells_file [open $::env(REPORT_DIR)/eco_cells.txt w]
dict for {name master} $masters_after {
  if { ![dict exists $masters_before $name] || [dict get $masters_before $name] ne $master } {
    incr changed_cells
    puts $cells_file $name
  }
}
close $cells_file
set removed_cells [expr {[dict size $masters_before] + $changed_cells - [dict size $masters_after]}]
set changed_nets {}
dict for {name entries} [net_pins] {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries } {
    continue
  }
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  utl::info FLW 87 "route again: $name"
  lappend changed_nets $name
}
utl::info FLW 81 "ECO: $changed_cells cells new or resized, $removed_cells removed, [llength $changed_nets] nets to route"

# The changed nets are routed with every other wire held (eco_route.py), since the
# installed router moves neighbours and trunk wires: on R16 it left 72 trunk nets
# open while routing five changed nets, and on R34 76 after 64. Ahead of that, the
# new and resized cells are moved clear of held trunk wires (eco_clear.py).
set nets_file [open $::env(REPORT_DIR)/eco_nets.txt w]
foreach name $changed_nets {
  puts $nets_file $name
}
close $nets_file
write_db $::env(RESULT_DIR)/5_3_eco_placed.odb
eco_report "placed, before routing"
