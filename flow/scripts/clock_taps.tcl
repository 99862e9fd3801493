# Clock sinks moved between tree nets, and the bypass muxes' taps

proc move_clock_sink { sink net {keep_buffer 0} } {
  set old_net [$sink getNet]
  set driver [$old_net getFirstOutput]
  $sink disconnect
  $sink connect $net
  utl::info FLW 51 "[[$sink getInst] getName]/[[$sink getMTerm] getName] moved from [$old_net getName] to [$net getName]"
  if { !$keep_buffer } {
    remove_unloaded_buffer $old_net $driver
  }
}

proc remove_unloaded_buffer { old_net driver } {
  if { [llength [$old_net getITerms]] == 1 && [[[$driver getInst] getMaster] getType] eq "CORE" } {
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    utl::info FLW 52 "[$input_net getName] loses its unloaded tree buffer"
  }
}

proc rising_arrival { pin } {
  get_property $pin slack_max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    utl::error FLW 57 "no rising clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc clocked_sinks { net } {
  set sinks {}
  set pending [list $net]
  set visited [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [dict exists $visited $net] } {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { ([$master isSequential] && [$master getName] ni $::clock_gate_cells) || [$master isBlock] } {
        lappend sinks $iterm
        continue
      }
      if { [$master getType] ne "CORE" } {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [rising_arrival [get_pins [pin_name $iterm]]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc pin_name { iterm } {
  return [string map {[ \[ ] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc median_clk_arrival {} {
  set arrivals [lsort -real [lmap pin [all_registers -rise_clock clk -clock_pins] {rising_arrival $pin}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  utl::info FLW 58 [format "median clk arrival %.3f ns over %d registers" $median [llength $arrivals]]
  return $median
}

# bypass mux inputs on the register tree
# A bypass mux clocks its port registers from clk in test mode only. Its clk input
# hangs from the register tree at the level, from the nearest leaf buffer up, that
# brings the mean arrival of its registers closest to the median arrival of clk's
# registers at the slow corner. The search leaves the generated clocks deleted and
# test mode set, so the caller reads its constraints again afterwards.
proc hang_mux_inputs { keep_buffer } {
  set median_arrival [median_clk_arrival]

  # The search times test mode, where clk alone clocks every register.
  set generated {}
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      lappend generated $clock
    }
  }
  delete_generated_clock $generated
  set_case_analysis 1 [get_ports test_mode]
  foreach {pin_name leaf_pattern} $::clock_mux_register_inputs {
    set sink [sta::sta_to_db_pin [get_pins $pin_name]]
    set output [[$sink getInst] findITerm X]
    set registers [clocked_sinks [$output getNet]]
    lassign [$sink getAvgXY] found x y
    set nearest ""
    set nearest_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
      if { [string match $leaf_pattern [$inst getName]] } {
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if { $distance < $nearest_distance } {
          set nearest $inst
          set nearest_distance $distance
        }
      }
    }
    if { $nearest eq "" } {
      utl::error FLW 54 "no leaf buffer $leaf_pattern for $pin_name"
    }

    # Try each level up to the root, where the net has room under the fanout limit.
    set best ""
    set best_error inf
    set net [[$nearest findITerm A] getNet]
    for {set level 1} {$net ne "NULL"} {incr level} {
      if { [llength [$net getITerms]] <= $::clock_cluster_size } {
        move_clock_sink $sink $net $keep_buffer
        estimate_parasitics -placement
        set arrival [mean_arrival $registers]
        set error [expr {abs($arrival - $median_arrival)}]
        utl::info FLW 59 [format "%s on %s, level %d: %d registers at %.3f ns" \
          $pin_name [$net getName] $level [llength $registers] $arrival]
        if { $error < $best_error } {
          set best $net
          set best_error $error
        }
        # Arrivals fall with each level up, so the search ends below the median.
        if { $arrival < $median_arrival } {
          break
        }
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE" } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if { $best eq "" } {
      utl::error FLW 56 "no net above [$nearest getName] with room for $pin_name"
    }
    move_clock_sink $sink $best $keep_buffer
    utl::info FLW 61 [format "%s on %s, %.3f ns from the median" $pin_name [$best getName] $best_error]
  }
  unset_case_analysis [get_ports test_mode]
}

# bypass mux inputs delayed to clk's median, on the global routes
# Buffers go in ahead of a mux's clk input, planned at clock_balance_stage each, while
# its registers arrive before the median in test mode. Moving the input up or down the
# tree instead left the incremental global route congested on the trunk's wide nets
# (GRT-0116, R29's trial on R28's database).
proc delay_mux_inputs {} {
  set median_arrival [median_clk_arrival]
  set generated {}
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      lappend generated $clock
    }
  }
  delete_generated_clock $generated
  set_case_analysis 1 [get_ports test_mode]
  set inserted 0
  foreach {pin_name leaf_pattern} $::clock_mux_register_inputs {
    set sink [sta::sta_to_db_pin [get_pins $pin_name]]
    set registers [clocked_sinks [[[$sink getInst] findITerm X] getNet]]
    set gap [expr {$median_arrival - [mean_arrival $registers]}]
    set count [expr {max(0, int(floor($gap / $::clock_balance_stage)))}]
    lassign [$sink getAvgXY] found x y
    for {set index 1} {$index <= $count} {incr index} {
      insert_buffer -buffer_cell $::clock_balance_buffer -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clkbuf_skew_mux_${inserted} -net_name clknet_skew_mux_${inserted}
      incr inserted
    }
    utl::info FLW 61 [format "%s: %d registers %.3f ns before the median, %d buffers ahead" \
      $pin_name [llength $registers] $gap $count]
  }
  unset_case_analysis [get_ports test_mode]
  return $inserted
}
