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

# legalisation of new and resized cells only, and a global route for the nets whose
# pins changed
# A net is routed again when one of its pins changed cell, moved or is new; its wires
# are destroyed, and every other net keeps its wires. The global route that gives the
# router its guides is a whole one after the change. The incremental global route
# serves no session that starts from a database: opened before the repair,
# repair_timing stopped on a net without a global route at its pin (GRT-0703, R14);
# opened after it, it rerouted 0 nets, so a net that the repair made had no guides
# and stayed unrouted (net16632 on R15's database). The antenna rounds after
# detailed routing take the same path.
proc route_changed_nets { label pins_before masters_before } {
  set masters_after [inst_masters]
  set locked {}
  foreach inst [$::block getInsts] {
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

  set pins_after [net_pins]
  set changed_cells 0
  dict for {name master} $masters_after {
    if { ![dict exists $masters_before $name] || [dict get $masters_before $name] ne $master } {
      incr changed_cells
    }
  }
  set removed_cells [expr {[dict size $masters_before] + $changed_cells - [dict size $masters_after]}]
  set rerouted 0
  set changed_nets {}
  dict for {name entries} $pins_after {
    if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries } {
      continue
    }
    set net [$::block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 87 "route again: $name"
    lappend changed_nets $net
    incr rerouted
  }
  utl::info FLW 81 "$label: $changed_cells cells new or resized, $removed_cells removed, $rerouted nets to route"
  global_route -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt
  foreach net $changed_nets {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
      utl::error FLW 88 "[$net getName] has no route guides after the global route"
    }
  }
}

# With nothing changed, the routed database goes on as it is, and the router is not
# run: on R16's database it left 72 trunk nets open while routing five changed nets.
if { [net_pins] eq $pins_before && [inst_masters] eq $masters_before } {
  utl::info FLW 90 "the repair changed nothing; the routed database goes on without routing"
  write_db $::env(RESULT_DIR)/5_3_eco.odb
  eco_report "unchanged"
  exit
}
route_changed_nets "repair" $pins_before $masters_before

# detailed route of the changed nets
# Read back from the database, the trunk nets' tapers at their pins count for the
# router as breaks of their rule's double spacing: 5,479 markers on R12's routed
# database with nothing changed, which the kit's DRC passes. The rule's spacing is
# therefore the LEF's while the ECO routes, and its width stays, so that the router
# rips up no trunk for them. The router's passes 0 to 2 route only the changed nets,
# and later passes reroute the neighbours of the markers that remain (17 on R12 after
# pass 2, between new and old signal nets). clock-check measures the trunk's spacing
# afterwards.
set trunk_spacing {}
set trunk_rule [$block findNonDefaultRule $clock_trunk_rule]
foreach layer [[ord::get_db_tech] getLayers] {
  set layer_rule [$trunk_rule getLayerRule $layer]
  if { $layer_rule ne "NULL" } {
    lappend trunk_spacing $layer_rule [$layer_rule getSpacing]
    $layer_rule setSpacing [$layer getSpacing]
  }
}
utl::info FLW 86 "trunk rule spacing at the LEF's on [expr {[llength $trunk_spacing] / 2}] layers while the ECO routes"

proc eco_detailed_route { report } {
  detailed_route -output_drc $report -verbose 1
  set markers 0
  set source [open $report]
  while { [gets $source line] >= 0 } {
    if { [regexp {^\s*srcs:} $line] } {
      incr markers
    }
  }
  close $source
  utl::info FLW 84 "$markers router markers after the ECO's route"
  if { $markers > 0 } {
    utl::error FLW 85 "$markers router markers remain after the ECO's route"
  }
}

set drc_report $::env(REPORT_DIR)/eco_route_drc.rpt
eco_detailed_route $drc_report
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  set pins_before [net_pins]
  set masters_before [inst_masters]
  repair_antennas sg13g2_antennanp -ratio_margin 20
  route_changed_nets "antenna round $round" $pins_before $masters_before
  eco_detailed_route $drc_report
}
foreach {layer_rule spacing} $trunk_spacing {
  $layer_rule setSpacing $spacing
}
check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt
if { ![design_is_routed] } {
  design_is_routed -verbose
  write_db $::env(RESULT_DIR)/5_3_eco_unrouted.odb
  utl::error FLW 82 "unrouted nets remain after the ECO (listed above; database in 5_3_eco_unrouted.odb)"
}
write_db $::env(RESULT_DIR)/5_3_eco.odb

# extracted timing after the ECO
extract_corners $::env(RESULT_DIR)/5_3_eco_after $via_resistance
source flow/scripts/wire_rc.tcl
eco_report "after routing"
