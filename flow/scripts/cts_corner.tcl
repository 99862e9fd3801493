# Repairs after the clock tree that need one corner in the session
#
# Sign-off times each corner with only that corner's views loaded. With the slow and
# fast corners in one session, a divided clock takes the slow corner's latency up to
# its divider at the fast corner too, so the two-corner repair of the clock stage
# misjudges the paths that clk_div8 and clk_div8_ready launch or capture: it
# over-repaired them in runs R16 and R31 and leaves them out since (corners.tcl,
# repair_hold). Each session here loads one corner, as sign-off does, and does one
# task:
#   CORNER_TASK=slew  clock-pin slew at the typical corner, where sign-off's limit is
#                     (clock_slew_limit): registers far from their leaf driver move to
#                     a nearer leaf, and leaf drivers over the limit are sized up
#   CORNER_TASK=skew  clock delays balanced again at the slow corner, where the skew
#                     target is, after the slew session's moves and buffers
#   CORNER_TASK=hold  hold on the divided clocks' launches and captures, at this
#                     corner alone
# The session reads CORNER_INPUT and writes CORNER_OUTPUT in the result folder.
source $::env(BLOCK_SETUP)
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set task $::env(CORNER_TASK)
set work_dir $::env(RESULT_DIR)/views_$corner
source flow/scripts/corner_views.tcl
read_db $::env(RESULT_DIR)/$::env(CORNER_INPUT)

# wire capacitance scaled at each corner as the two-corner sessions scale it
set wire_rc_scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
source flow/scripts/wire_rc.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
source $::env(BLOCK_DIR)/clock.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
source flow/scripts/clock_balance.tcl

# The drivers of the clock sinks whose slew exceeds the limit, with the worst slew on
# each
proc slow_leaf_drivers { limit } {
  set drivers [dict create]
  foreach pin [clock_sink_pins] {
    set slew [get_property $pin slew_max]
    if { $slew <= $limit } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      utl::error FLW 70 "no driver on clock net [$net getName]"
    }
    set inst [$driver getInst]
    if { ![dict exists $drivers $inst] || [dict get $drivers $inst] < $slew } {
      dict set drivers $inst $slew
    }
  }
  return $drivers
}

# Register clock pins far from their leaf driver
# The builder's leaves behind a clock gate reach registers far from their driver: on
# the set buffer's staging clock, one leaf took a register 726 um from it and the six
# others within 160 um (run C18 at the clock stage), and sign-off read 0.221 ns of
# clock-pin slew on such a leaf (run R17). A register more than $clock_leaf_reach from
# its driver moves to the leaf of the same clock, gated or not, whose driver lies
# nearest, if that one has room under the fanout limit and lies at most half as far.
# The last register of a leaf stays, so that no tree buffer is left without a load.
proc leaf_domain { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] getName] ni [concat $::clock_buffers $::clock_root_buffer] } {
      return $net
    }
    set up [[$inst findITerm A] getNet]
    if { $up eq "NULL" } {
      return $net
    }
    set net $up
  }
}

proc distance { iterm inst } {
  lassign [$iterm getAvgXY] found x y
  lassign [$inst getLocation] inst_x inst_y
  return [expr {(abs($x - $inst_x) + abs($y - $inst_y)) / 1000.0}]
}

proc repair_far_sinks {} {
  set leaves [dict create]
  set far {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers } {
      continue
    }
    set domain [leaf_domain $net]
    dict set leaves $domain $net [llength [$net getITerms]]
    set reach [distance $iterm [$driver getInst]]
    if { $reach > $::clock_leaf_reach } {
      lappend far [list $reach $iterm $domain]
    }
  }
  set moved 0
  foreach entry [lsort -real -decreasing -index 0 $far] {
    lassign $entry reach iterm domain
    set net [$iterm getNet]
    if { [dict get $leaves $domain $net] <= 2 } {
      continue
    }
    set best ""
    set best_reach $reach
    dict for {leaf pins} [dict get $leaves $domain] {
      if { $leaf eq $net || $pins > $::clock_cluster_size } {
        continue
      }
      set leaf_reach [distance $iterm [[$leaf getFirstOutput] getInst]]
      if { $leaf_reach < $best_reach } {
        set best $leaf
        set best_reach $leaf_reach
      }
    }
    if { $best eq "" || $best_reach > $reach / 2.0 } {
      utl::info FLW 78 [format "%s stays on %s, %.0f um from its driver" \
        [[$iterm getInst] getName] [$net getName] $reach]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict set leaves $domain $net [expr {[dict get $leaves $domain $net] - 1}]
    dict set leaves $domain $best [expr {[dict get $leaves $domain $best] + 1}]
    utl::info FLW 79 [format "%s from %s (%.0f um) to %s (%.0f um)" \
      [[$iterm getInst] getName] [$net getName] $reach [$best getName] $best_reach]
    incr moved
  }
  utl::info FLW 80 "$moved of [llength $far] registers beyond $::clock_leaf_reach um moved to a nearer leaf"
  estimate_parasitics -placement
}

# Sinks cut off from their leaf driver by a macro
# The placement estimate draws a leaf's wires straight across an SRAM, where the router
# must go round it or over it: six staging registers 150 to 245 um south of SRAM row A,
# with their driver north of it, read 0.047 ns of clock slew at this stage and 0.153 to
# 0.174 ns on run R18's routed database at the typical corner. A macro lies across every
# monotone path between two points when it spans their whole width and lies between
# them in height, or the other way round. Such sinks, and SRAM clock pins more than
# three times the reach from their driver, get a buffer of their own at their centre.
proc macro_between { iterm inst } {
  lassign [$iterm getAvgXY] found x1 y1
  lassign [$inst getLocation] x2 y2
  set xlo [expr {min($x1, $x2)}]
  set xhi [expr {max($x1, $x2)}]
  set ylo [expr {min($y1, $y2)}]
  set yhi [expr {max($y1, $y2)}]
  foreach box $::macro_boxes {
    lassign $box bxlo bylo bxhi byhi
    if { $bxlo <= $xlo && $bxhi >= $xhi && $bylo > $ylo && $byhi < $yhi } {
      return 1
    }
    if { $bylo <= $ylo && $byhi >= $yhi && $bxlo > $xlo && $bxhi < $xhi } {
      return 1
    }
  }
  return 0
}

proc buffer_cut_sinks {} {
  set ::macro_boxes {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set cut [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers } {
      continue
    }
    set inst [$driver getInst]
    set block_pin [[[$iterm getInst] getMaster] isBlock]
    if { [macro_between $iterm $inst] || ($block_pin && [distance $iterm $inst] > 3 * $::clock_leaf_reach) } {
      dict lappend cut $net $iterm
    }
  }
  set count 0
  dict for {net iterms} $cut {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins [pin_name $iterm]]
    }
    set x [expr {$sum_x / [llength $iterms] / 1000.0}]
    set y [expr {$sum_y / [llength $iterms] / 1000.0}]
    incr count
    insert_buffer -buffer_cell $::clock_leaf_buffer -net [get_nets [string map {[ \[ ] \]} [$net getName]]] \
      -load_pins $pins -location [list $x $y] -buffer_name clkbuf_cut_$count -net_name clknet_cut_$count
    utl::info FLW 81 [format "clkbuf_cut_%d at %.1f %.1f um drives %d sinks of %s" $count $x $y [llength $pins] [$net getName]]
  }
  utl::info FLW 82 "$count leaf nets with sinks cut off by a macro get a buffer"
  estimate_parasitics -placement
}

proc pin_name { iterm } {
  return [string map {[ \[ ] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc repair_clock_slew {} {
  set limit [expr {$::clock_slew_limit - $::clock_slew_margin}]
  set sizes $::clock_buffers
  for {set round 1} {$round <= [llength $sizes]} {incr round} {
    set drivers [slow_leaf_drivers $limit]
    utl::info FLW 71 [format "round %d: %d clock drivers with a sink over %.3f ns" $round [dict size $drivers] $limit]
    if { [dict size $drivers] == 0 } {
      return
    }
    set resized 0
    dict for {inst slew} $drivers {
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $sizes $master]
      if { $index < 0 || $index == [llength $sizes] - 1 } {
        utl::warn FLW 72 [format "%s (%s) drives a clock sink at %.3f ns and has no larger size here" \
          [$inst getName] $master $slew]
        continue
      }
      set larger [lindex $sizes [expr {$index + 1}]]
      utl::info FLW 73 [format "%s: %s to %s, sink slew %.3f ns" [$inst getName] $master $larger $slew]
      replace_cell [get_cells [string map {[ \[ ] \]} [$inst getName]]] $larger
      incr resized
    }
    if { $resized == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  set drivers [slow_leaf_drivers $limit]
  dict for {inst slew} $drivers {
    utl::warn FLW 74 [format "clock sink slew %.3f ns over %.3f ns remains at %s" $slew $limit [$inst getName]]
  }
}

# Hold on the paths that a divided clock launches or captures, every other path left
# out for the rest of the session, so that its last report reads these paths alone. The buffers in
# front of shared SRAM pins are dont-touch, which stops hold repair on their drivers
# (RSZ-3009), so they are free while it runs.
proc repair_divided_hold {} {
  set others {}
  foreach clock [all_clocks] {
    if { [get_full_name $clock] ni $::hold_repair_skipped_clocks } {
      lappend others $clock
    }
  }
  set_false_path -hold -from $others -to $others
  utl::info FLW 75 [format "divided clocks' paths' worst hold before repair: %.3f ns" [sta::worst_slack -min]]
  set kept [get_cells -quiet sram_input_*]
  if { [llength $kept] > 0 } {
    unset_dont_touch $kept
  }
  repair_timing -hold -hold_margin $::clock_hold_margin
  if { [llength $kept] > 0 } {
    set_dont_touch $kept
  }
}

switch $task {
  slew {
    repair_far_sinks
    buffer_cut_sinks
    rule_former_leaves
    repair_clock_slew
  }
  skew {
    foreach clock_name $clock_balanced_clocks {
      balance_clock $clock_name $clock_balance_passes
    }
    rule_former_leaves
  }
  hold {
    repair_divided_hold
  }
  default {
    utl::error FLW 77 "no task $task"
  }
}

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format end -group_path_count 5
write_db $::env(RESULT_DIR)/$::env(CORNER_OUTPUT)
