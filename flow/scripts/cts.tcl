source flow/scripts/corners.tcl
read_db $::env(RESULT_DIR)/4_2_placed.odb
source flow/scripts/wire_rc.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
source $::env(BLOCK_DIR)/clock.tcl
source flow/scripts/clock_taps.tcl

# clk by structure
# The builder then takes the other clocks' roots alone, and the gated nets below them.
set tree_options {}
if { $clock_structure } {
  source flow/scripts/clock_structure.tcl
  build_clock_structure
  lappend tree_options -clk_nets [join [structure_other_nets] " "]
}

# clock tree
# The tree is built without non-default rules, since repair_timing can stop on them
# (ODB-0445). The trunk gets its rule once the cells are final.
if { !$clock_dummy_loads } {
  lappend tree_options -dont_use_dummy_load
}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -tree_buf $clock_tree_buffer \
  -sink_clustering_buffer $clock_leaf_cluster_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -macro_clustering_size $clock_macro_cluster_size \
  -macro_clustering_max_diameter $clock_macro_cluster_diameter \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets \
  {*}$tree_options

# buffer sizes by height above the sinks
# The builder sizes every buffer alike. A buffer's height is 0 where it drives a
# sink, and one more than its highest buffer load otherwise, and each height listed
# in clock_height_buffers takes that size.
proc buffer_height { inst heights } {
  upvar $heights height
  if { [dict exists $height $inst] } {
    return [dict get $height $inst]
  }
  set level 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [string match clkbuf_* [$load getName]] && [[$load getMaster] getName] in $::clock_buffers } {
      set level [expr {max($level, [buffer_height $load height] + 1)}]
    }
  }
  dict set height $inst $level
  return $level
}

set heights [dict create]
set resized [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ni $clock_buffers } {
    continue
  }
  set height [buffer_height $inst heights]
  if { $height < [llength $clock_height_buffers] } {
    set master [lindex $clock_height_buffers $height]
    if { [[$inst getMaster] getName] ne $master } {
      replace_cell [get_cells [string map {[ \[ ] \]} [$inst getName]]] $master
      dict incr resized "$height $master"
    }
  }
}
dict for {key count} $resized {
  utl::info FLW 68 "height [lindex $key 0]: $count buffers to [lindex $key 1]"
}

# pins at the root of their tree
# A port register on the divided clock's tree sees, in test mode, clk through the
# bypass mux and that tree, 0.67 ns after the mean of the port registers on clk's
# tree (run R4, limit 0.5 ns). Each listed pin is hung from the tree's root net at
# the mux.
set block [ord::get_db_block]
foreach {pin_name root_pin_name} $clock_root_sinks {
  set root_net [[sta::sta_to_db_pin [get_pins $root_pin_name]] getNet]
  move_clock_sink [sta::sta_to_db_pin [get_pins $pin_name]] $root_net
}
# SRAM clock pins on register leaves
# On the tree of SRAMs and clock gates, the SRAMs' clock pins came 0.6 to 0.8 ns ahead
# of the register leaves (run R12). Each now hangs from the nearest register leaf with
# room under the fanout limit.
set leaves {}
foreach inst [$block getInsts] {
  if { [string match $clock_sram_leaf_pattern [$inst getName]] } {
    lappend leaves $inst
  }
}
foreach inst [$block getInsts] {
  if { $clock_structure || ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact $clock_sram_pins [[$iterm getMTerm] getName]] < 0 } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set nearest_distance inf
    foreach leaf $leaves {
      set leaf_net [[$leaf findITerm X] getNet]
      if { [llength [$leaf_net getITerms]] > $clock_cluster_size } {
        continue
      }
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if { $distance < $nearest_distance } {
        set nearest $leaf_net
        set nearest_distance $distance
      }
    }
    if { $nearest eq "" } {
      utl::error FLW 53 "no register leaf with room for [$inst getName]"
    }
    move_clock_sink $iterm $nearest
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc nearest_inst { iterm pattern } {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance inf
  foreach inst [$::block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if { $distance < $nearest_distance } {
        set nearest $inst
        set nearest_distance $distance
      }
    }
  }
  return $nearest
}

# The nets from a leaf buffer's input up to the tree's root
proc nets_up_from { leaf } {
  set nets {}
  set net [[$leaf findITerm A] getNet]
  while { $net ne "NULL" } {
    lappend nets $net
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE" } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

# register subtrees delayed to their gated registers
# The builder gives a gated clock's registers the gate's own subtree on top of the
# gate, so on the receiver's clock the FIFO entries came 0.48 ns after the byte
# capture and write-pointer registers of the register subtree (run R18), and
# sign-off's capture port skew, which spans both, read 0.504 ns against 0.5. Each
# listed clock root gets clock buffers ahead of its register subtree, one at a time,
# while the register subtree's mean arrival stays more than half a stage ahead of the
# gated registers' mean.
foreach root_pin $clock_balanced_roots {
  set root_net [[sta::sta_to_db_pin [get_pins $root_pin]] getNet]
  set register_root ""
  foreach iterm [$root_net getITerms] {
    if { [$iterm isInputSignal] && [string match clkbuf_regs_* [[$iterm getInst] getName]] } {
      set register_root [$iterm getInst]
    }
  }
  if { $register_root eq "" } {
    utl::error FLW 66 "no register subtree on [$root_net getName]"
  }
  set ungated [clocked_sinks [[$register_root findITerm X] getNet]]
  set gated {}
  foreach sink [clocked_sinks $root_net] {
    if { $sink ni $ungated } {
      lappend gated $sink
    }
  }
  set stage 0.0
  set count 0
  while { 1 } {
    set gap [expr {[mean_arrival $gated] - [mean_arrival $ungated]}]
    utl::info FLW 67 [format "%s: %d register-subtree sinks %.3f ns ahead of %d gated ones, %d buffers added" \
      $root_pin [llength $ungated] $gap [llength $gated] $count]
    if { $gap <= $clock_balance_tolerance || ($count > 0 && $gap < $stage / 2.0) } {
      break
    }
    set input [$register_root findITerm A]
    lassign [$input getAvgXY] found x y
    incr count
    insert_buffer -buffer_cell $clock_balance_buffer -net [get_nets [string map {[ \[ ] \]} [[$input getNet] getName]]] \
      -load_pins [get_pins [pin_name $input]] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clkbuf_balance_${count}_[$register_root getName]
    estimate_parasitics -placement
    set stage [expr {$gap - [mean_arrival $gated] + [mean_arrival $ungated]}]
  }
}

# clock gates' taps
# The builder hangs the clock gates on the tree of SRAMs and gates, level with one
# another, so the registers behind a gate arrive after the gate's own subtree, which
# grows with the gate's fanout: behind the eight gates of 193 to 361 registers of the
# set buffer, the detector groups and one correlator lane they came 0.3 to 0.7 ns after
# the median of clk's registers, and behind gates of 25 to 93 up to 0.45 ns before it
# (R16 at the clock stage). Each gate of clk's registers in func hangs at the level,
# from the nearest register leaf up to the root, that brings its registers' mean
# arrival closest to the median, where its enable keeps $clock_gate_enable_margin of
# setup slack; a gate whose registers lie within $clock_gate_tap_tolerance of the
# median stays. Moving a gate up takes the same time off its enable's setup slack.
# On R16's placed database it took clk's skew at this stage from 1.209 to 0.972 ns and
# left four tree buffers without loads (run C17); the block setting clock_gate_taps
# turns it on, and it is off until a run carries it to sign-off.
if { $clock_gate_taps } {
  set median_arrival [median_clk_arrival]
  set clk_register_pins [dict create]
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    dict set clk_register_pins [sta::sta_to_db_pin $pin] 1
  }
  # The bypass muxes' select reads no case value through the test_mode pad, so the
  # receiver's registers count as clk's too; a register that another clock reaches
  # keeps its gate where it is.
  set other_register_pins [dict create]
  foreach clock [all_clocks] {
    if { [get_name $clock] ne "clk" } {
      foreach pin [all_registers -rise_clock $clock -clock_pins] {
        dict set other_register_pins [sta::sta_to_db_pin $pin] 1
      }
    }
  }
  set moved_gates 0
  set unloaded_buffers {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $clock_gate_cells } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set registers [clocked_sinks [[$inst findITerm GCLK] getNet]]
    set on_clk 0
    foreach register $registers {
      if { [dict exists $other_register_pins $register] } {
        set on_clk 0
        break
      }
      if { [dict exists $clk_register_pins $register] } {
        set on_clk 1
      }
    }
    if { !$on_clk } {
      continue
    }
    set gate_name [pin_name $clock_pin]
    set enable_pin [get_pins [pin_name [$inst findITerm GATE]]]
    set start_net [$clock_pin getNet]
    set start_driver [$start_net getFirstOutput]
    set start_arrival [mean_arrival $registers]
    if { abs($start_arrival - $median_arrival) <= $clock_gate_tap_tolerance } {
      continue
    }
    set best $start_net
    set best_error [expr {abs($start_arrival - $median_arrival)}]
    set leaf [nearest_inst $clock_pin $clock_sram_leaf_pattern]
    if { $leaf eq "" } {
      utl::error FLW 62 "no register leaf buffer near $gate_name"
    }
    # Each level's arrival at its driver, offset by the gate's own delay and subtree as
    # they stand, predicts where the registers would arrive; the two levels predicted
    # nearest the median are timed with the gate moved there.
    set start_net_arrival [rising_arrival [get_pins [pin_name $start_driver]]]
    set predicted {}
    set level 0
    foreach net [nets_up_from $leaf] {
      incr level
      if { $net eq $start_net || [llength [$net getITerms]] > $clock_cluster_size } {
        continue
      }
      set driver_arrival [rising_arrival [get_pins [pin_name [$net getFirstOutput]]]]
      set prediction [expr {$start_arrival - $start_net_arrival + $driver_arrival}]
      lappend predicted [list [expr {abs($prediction - $median_arrival)}] $level $net]
    }
    foreach candidate [lrange [lsort -real -index 0 $predicted] 0 1] {
      lassign $candidate predicted_error level net
      move_clock_sink $clock_pin $net 1
      estimate_parasitics -placement
      set arrival [mean_arrival $registers]
      set enable_slack [get_property $enable_pin slack_max]
      utl::info FLW 63 [format "%s on %s, level %d: %d registers at %.3f ns, enable slack %.3f ns" \
        $gate_name [$net getName] $level [llength $registers] $arrival $enable_slack]
      set error [expr {abs($arrival - $median_arrival)}]
      if { $enable_slack >= $clock_gate_enable_margin && $error < $best_error } {
        set best $net
        set best_error $error
      }
    }
    move_clock_sink $clock_pin $best 1
    if { $best ne $start_net } {
      if { [llength [$start_net getITerms]] == 1 } {
        lappend unloaded_buffers [$start_driver getInst]
      }
      incr moved_gates
    }
    estimate_parasitics -placement
    utl::info FLW 64 [format "%s: %d registers from %.3f to %.3f ns, median %.3f ns" \
      $gate_name [llength $registers] $start_arrival [mean_arrival $registers] $median_arrival]
  }
  utl::info FLW 65 "$moved_gates clock gates moved, [llength $unloaded_buffers] tree buffers left without loads"
}

# clock delays balanced
# Before the bypass muxes' taps, which follow clk's median.
source flow/scripts/clock_balance.tcl
foreach clock_name $clock_balanced_clocks {
  balance_clock $clock_name $clock_balance_passes
}

# bypass mux inputs on the register tree (clock_taps.tcl)
hang_mux_inputs 0

detailed_placement
global_connect

# constraints with the built tree
# The SDC reads the flag to time the port budgets from the clock arrival at the
# registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners
repair_design
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100
repair_hold $clock_hold_margin $hold_repair_skipped_clocks $hold_repair_skipped_pins
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# clock trunk rule
# Trunk and leaf nets as make clock-check classes them (clock_nets.tcl)
set block [ord::get_db_block]
set trunk_layers [string map {- :} $signal_layers]
create_ndr -name $clock_trunk_rule -width [list $trunk_layers $clock_trunk_width] -spacing [list $trunk_layers $clock_trunk_spacing]
set trunk_rule [$block findNonDefaultRule $clock_trunk_rule]

source flow/scripts/clock_nets.tcl
set clock_network [clock_network_nets]
foreach net [dict get $clock_network trunk] {
  $net setNonDefaultRule $trunk_rule
}
utl::info FLW 50 "clock trunk rule on [llength [dict get $clock_network trunk]] nets, [llength [dict get $clock_network leaf]] leaf nets"

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_db $::env(RESULT_DIR)/5_1_tree.odb
