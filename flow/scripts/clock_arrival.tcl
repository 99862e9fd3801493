# Clock insertion delay at the registers, as make clock-check measures it
#
# A register counts for the clocks that reach it under the mode's case analysis, and
# the SRAMs count as registers. Its delay is that of the transition at its clock pin
# that comes from its own edge of the clock, so a generated clock's delay runs from its
# master's pad. The delay is counted from the pad's core-side output for that edge:
# the clk pad passes a falling edge 0.58 ns later than a rising one at the slow corner
# (R12), which would otherwise stand as skew between the lock-up latches and the flops.
proc pad_arrival { port transition } {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if { $bterm eq "NULL" } {
    return {}
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      set output [get_pins [[$iterm getInst] getName]/p2c]
      get_property $output arrival_max_rise
      set path [sta::vertex_worst_arrival_path_rf [lindex [$output vertices] 0] $transition max]
      if { $path ne "NULL" } {
        return [sta::time_sta_ui [$path arrival]]
      }
    }
  }
  return {}
}

proc clock_arrival { pin clock falls } {
  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise_time fall_time
  set sources [get_full_name [get_property $clock sources]]
  get_property $pin arrival_max_rise
  set delay {}
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    if { $path eq "NULL" } {
      continue
    }
    set start [$path start_path]
    if { [get_full_name [$start pin]] in $sources && [$start edge] eq ($falls ? "v" : "^") } {
      set origin [pad_arrival [$start pin] [expr {$falls ? "fall" : "rise"}]]
      if { $origin eq {} } {
        set origin [expr {$falls ? $fall_time : $rise_time}]
      }
      set delay [expr {[sta::time_sta_ui [$path arrival]] - $origin}]
    }
  }
  return $delay
}

# Each register clock pin that the clock reaches with its delay, as a list of pin and
# delay pairs, and the number of pins without a path from the clock's edge
proc clock_delays { clock } {
  set falling [dict create]
  foreach pin [all_registers -fall_clock [get_name $clock] -clock_pins] {
    dict set falling $pin 1
  }
  set entries {}
  set unmatched 0
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    if { [lsearch -exact [get_property $pin clocks] $clock] < 0 } {
      continue
    }
    set delay [clock_arrival $pin $clock [dict exists $falling $pin]]
    if { $delay eq {} } {
      incr unmatched
    } else {
      lappend entries [list $pin $delay]
    }
  }
  return [list $entries $unmatched]
}
