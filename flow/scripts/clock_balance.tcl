# Clock delay balancing by buffers ahead of early subtrees
#
# The builder balances each clock gate's subtree apart from the rest of the tree, so
# on run R22's routed database clk's registers spread from 1.74 to 3.21 ns: the plain
# register leaves and the small gated groups early, the set buffer's gated groups
# late. Balancing only adds delay. The latest sink sets the top of a window of
# $clock_balance_window below it, and from the root down each load pin of a tree net
# whose subtree lies below the window gets a chain of clock buffers ahead of it, as
# many as bring its earliest sink into the window without taking its latest sink past
# the top. A subtree that spans more than the window gets what its latest sink allows,
# and its own branches get the rest further down. A chain is planned at
# $clock_balance_stage a buffer, more than a buffer's delay at the slow corner, so a
# pass never overshoots; later passes time the tree again and add what is still
# missing. The delays are those of make clock-check (clock_arrival.tcl).
#
# A clock gate's enable is timed at the gate's clock pin, which its own subtree puts
# ahead of its registers, so an enable from another unit loses that subtree's delay.
# A gate whose enable keeps less than $clock_balance_enable_margin of setup slack takes
# as many buffers ahead of it as the window's top allows: on run R23's routed database
# the interpolator's held-peak gates, their registers 0.45 ns under the top, missed by
# up to 0.10 ns on enables that cross the lane band twice.
#
# At the clock stage the tree is timed on the placement estimate. The route stage
# balances again on the global routes (balance_parasitics -global_routing), which take
# leaf wires round the SRAMs: R23's staging registers south of SRAM row A and 77 plain
# registers came up to 0.20 ns later after routing than the clock stage's estimate.
# There the incremental global routes can take a single leaf wire far round an SRAM:
# eight staging registers south of SRAM row A read 3.88 ns after the first repair, 0.5
# ns after every other sink, and 3.37 ns once routed again, and R23's routed database
# had them at 3.29 ns. Up to $clock_balance_outlier_share of the sinks that stand more
# than $clock_balance_outlier_gap after the rest are therefore left above the window.
#
# The post-route ECO balances once more on the extraction that it has read
# (balance_parasitics -spef), where nets that the balance changes are estimated from
# placement until they are routed.
source flow/scripts/clock_arrival.tcl
if { ![info exists balance_parasitics] } {
  set balance_parasitics -placement
}

proc balance_estimate {} {
  if { $::balance_parasitics ne "-spef" } {
    estimate_parasitics $::balance_parasitics
  }
}


proc balance_buffer_masters {} {
  set masters [concat $::clock_buffers $::clock_root_buffer $::clock_balance_buffer $::clock_skew_buffer]
  if { [info exists ::clock_structure_head_buffer] } {
    lappend masters $::clock_structure_head_buffer
  }
  return $masters
}

# the tree below a net, through the clk pad, tree buffers and clock gates
proc balance_children { iterm } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_IOPad* $master] } {
    set output [$inst findITerm p2c]
  } elseif { $master in [balance_buffer_masters] } {
    set output [$inst findITerm X]
  } elseif { $master in $::clock_gate_cells } {
    set output [$inst findITerm GCLK]
  } else {
    return NULL
  }
  if { [$iterm getMTerm] eq [$output getMTerm] } {
    return NULL
  }
  return [$output getNet]
}

# earliest and latest sink delay below a load pin, or {} where it reaches no sink
proc balance_range { iterm } {
  if { [dict exists $::balance_sinks $iterm] } {
    set delay [dict get $::balance_sinks $iterm]
    return [list $delay $delay]
  }
  set net [balance_children $iterm]
  if { $net eq "NULL" } {
    return {}
  }
  if { [dict exists $::balance_ranges $net] } {
    return [dict get $::balance_ranges $net]
  }
  set low {}
  set high {}
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set range [balance_range $load]
    if { $range eq {} } {
      continue
    }
    lassign $range load_low load_high
    if { $low eq {} || $load_low < $low } {
      set low $load_low
    }
    if { $high eq {} || $load_high > $high } {
      set high $load_high
    }
  }
  set range [expr {$low eq {} ? {} : [list $low $high]}]
  dict set ::balance_ranges $net $range
  return $range
}

# clock sinks: register and SRAM clock pins and the clock gates' clock pins
proc clock_sink_pins {} {
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] in $::clock_gate_cells } {
      lappend pins [get_pins [string map {[ \[ ] \]} [$inst getName]]/CLK]
    }
  }
  return $pins
}

# trunk rule on former leaves
# A tree net is trunk once it reaches no clock pin of a register or an SRAM, or once it
# feeds a clock gate's clock pin (clock_nets.tcl). A net whose last such pin moved or
# went behind a new buffer, or that now feeds a gate, takes the trunk rule; on run R20,
# 14 such nets were routed without it.
source flow/scripts/clock_nets.tcl

proc rule_former_leaves {} {
  set rule [[ord::get_db_block] findNonDefaultRule $::clock_trunk_rule]
  # The clock stage's own session makes the rule once its tree is final.
  if { $rule eq "NULL" } {
    return
  }
  set count 0
  foreach net [dict get [clock_network_nets] trunk] {
    if { [$net getNonDefaultRule] ne "NULL" } {
      continue
    }
    $net setNonDefaultRule $rule
    incr count
    utl::info FLW 85 "[$net getName] is a trunk net now and takes the trunk rule"
  }
  utl::info FLW 86 "$count former leaf nets take the trunk rule"
}

# a clock gate's clock pin whose enable is short of the margin
proc late_enable { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] ni $::clock_gate_cells || [[$iterm getMTerm] getName] ne "CLK" } {
    return 0
  }
  set slack [get_property [get_pins [balance_pin_name [$inst findITerm GATE]]] slack_max]
  if { $slack < $::clock_balance_enable_margin } {
    utl::info FLW 94 [format "%s: enable slack %.3f ns" [$inst getName] $slack]
    return 1
  }
  return 0
}

# chains planned for a net's loads, with the delay already planned above the net
proc balance_plan { net added } {
  set groups [dict create]
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set range [balance_range $load]
    if { $range eq {} } {
      continue
    }
    lassign $range low high
    set need [expr {$::balance_bottom - $low - $added}]
    set room [expr {$::balance_top - $high - $added}]
    set count 0
    if { $need > 0.0 } {
      set count [expr {min(int(ceil($need / $::clock_balance_stage)), int(floor($room / $::clock_balance_stage)))}]
    }
    if { [late_enable $load] } {
      set count [expr {max($count, int(floor($room / $::clock_balance_stage)))}]
    }
    set count [expr {max($count, 0)}]
    if { $count > 0 } {
      dict lappend groups $count $load
    }
    set child [balance_children $load]
    if { $child ne "NULL" } {
      balance_plan $child [expr {$added + $count * $::clock_balance_stage}]
    }
  }
  dict for {count loads} $groups {
    lappend ::balance_chains [list $net $loads $count]
  }
}

proc balance_pin_name { iterm } {
  return [string map {[ \[ ] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# One pass: times the tree, plans the chains and inserts them. Returns the number of
# buffers inserted.
# drive of a buffer master by its size suffix, 0 for other cells
proc balance_buffer_size { master } {
  if { [regexp {^sg13g2_buf_([0-9]+)$} $master -> size] } {
    return $size
  }
  return 0
}

proc balance_pass { clock_name } {
  balance_estimate
  set clock [get_clocks $clock_name]
  lassign [clock_delays $clock] entries unmatched
  set ::balance_sinks [dict create]
  foreach entry $entries {
    lassign $entry pin delay
    dict set ::balance_sinks [sta::sta_to_db_pin $pin] $delay
  }
  set values [lsort -real [lmap entry $entries {lindex $entry 1}]]
  # A few sinks that stand more than the outlier gap after all others are left above
  # the window, rather than delaying every other sink to them.
  set count [llength $values]
  set top_index [expr {$count - 1}]
  set first [expr {max(1, $count - int($count * $::clock_balance_outlier_share))}]
  for {set index $first} {$index < $count} {incr index} {
    if { [lindex $values $index] - [lindex $values [expr {$index - 1}]] > $::clock_balance_outlier_gap } {
      set top_index [expr {$index - 1}]
      break
    }
  }
  set ::balance_top [lindex $values $top_index]
  set ::balance_bottom [expr {$::balance_top - $::clock_balance_window}]
  set early 0
  foreach value $values {
    if { $value < $::balance_bottom } {
      incr early
    }
  }
  set latest [lindex [lsort -real -index 1 $entries] end]
  utl::info FLW 90 [format "%s: %d sinks from %.3f to %.3f ns (%s), window %.3f to %.3f ns, %d before it" \
    $clock_name [llength $values] [lindex $values 0] [lindex $values end] [get_full_name [lindex $latest 0]] \
    $::balance_bottom $::balance_top $early]
  if { $top_index < $count - 1 } {
    utl::info FLW 95 [format "%s: %d sinks above the window's top left as they are" $clock_name [expr {$count - 1 - $top_index}]]
  }

  set ::balance_ranges [dict create]
  set ::balance_chains {}
  set root [[[ord::get_db_block] findBTerm [get_full_name [get_property $clock sources]]] getNet]
  balance_plan $root 0.0

  # On the global routes the new buffers' nets are routed incrementally, opened ahead of
  # the change.
  set rerouting [expr {$::balance_parasitics eq "-global_routing" && [llength $::balance_chains] > 0}]
  if { $rerouting } {
    global_route -start_incremental
  }
  set inserted 0
  foreach chain $::balance_chains {
    lassign $chain net loads count
    set driver [$net getFirstOutput]
    if { $::balance_parasitics ne "-placement" } {
      # On the global routes and after routing a chain stands at its loads, so that the net's own driver
      # keeps its long wire: a chain's sg13g2_buf_4 at the driver took the wire over,
      # and such a chain ahead of lane 4's history read registers drove 0.26 pF on the
      # estimate and 0.16 pF extracted (R31), where a stage planned at 0.13 ns can
      # overshoot and the estimate's error grows.
      set x 0
      set y 0
      foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        set x [expr {$x + $load_x / [llength $loads]}]
        set y [expr {$y + $load_y / [llength $loads]}]
      }
    } elseif { $driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "CORE" } {
      lassign [[$driver getInst] getLocation] x y
    } else {
      lassign [[lindex $loads 0] getAvgXY] found x y
    }
    set pins [lmap load $loads {get_pins [balance_pin_name $load]}]
    # The chain's buffer at the loads takes the net driver's size where that is larger:
    # on trial T19's clock stage, sg13g2_buf_4 chains ahead of the structure's 0.3 to
    # 0.45 pF trunk nets took far more than the planned stage and raised clk's latest
    # sink each pass. Each new buffer goes in at the loads, so the last one drives them
    # and the others drive one buffer input each.
    set load_master $::clock_skew_buffer
    if { $driver ne "NULL" } {
      set driver_master [[[$driver getInst] getMaster] getName]
      if { [balance_buffer_size $driver_master] > [balance_buffer_size $load_master] } {
        set load_master $driver_master
      }
    }
    for {set i 0} {$i < $count} {incr i} {
      set master [expr {$i == $count - 1 ? $load_master : $::clock_skew_buffer}]
      incr ::balance_count
      # The resizer appends a number to the names and takes no -net with one load pin
      # (RSZ-0069), so the chain continues from the buffer that it returns.
      set net_args {}
      if { [llength $pins] > 1 } {
        set net_args [list -net [get_nets [string map {[ \[ ] \]} [$net getName]]]]
      }
      set buffer [insert_buffer -buffer_cell $master {*}$net_args -load_pins $pins \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clkbuf_skew_$::balance_count -net_name clknet_skew_$::balance_count]
      if { [catch {$buffer getMaster}] } {
        set buffer [sta::sta_to_db_inst $buffer]
      }
      set net [[$buffer findITerm X] getNet]
      incr inserted
    }
  }
  utl::info FLW 91 "$clock_name: $inserted buffers in [llength $::balance_chains] chains"
  if { $inserted > 0 } {
    rule_former_leaves
  }
  if { $rerouting } {
    detailed_placement
    # The chains stand together near the tree's root, and their incremental routes
    # overflowed there (GRT-0116, R30); the detailed router takes that up.
    global_route -end_incremental -allow_congestion
  }
  return $inserted
}

proc balance_clock { clock_name passes } {
  if { ![info exists ::balance_count] } {
    set ::balance_count [llength [get_cells -quiet clkbuf_skew_*]]
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if { [balance_pass $clock_name] == 0 } {
      break
    }
  }
  balance_estimate
  lassign [clock_delays [get_clocks $clock_name]] entries unmatched
  set values [lsort -real [lmap entry $entries {lindex $entry 1}]]
  utl::info FLW 92 [format "%s balanced: %.3f to %.3f ns, skew %.3f ns" \
    $clock_name [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
