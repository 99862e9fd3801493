# Capture-mode setup on the global routes
#
# The flow times func mode (FLOW_SDC), and its hold repair puts delay cells wherever a
# func capture reads short. In capture mode every flop and lock-up latch runs on clk
# through the bypass muxes, and a lock-up latch launches on clk's falling edge, half a
# period before the next capture. Run R31 missed capture setup at the slow corner by
# 0.141 ns on one such path, scan_lockup_6_5 to a detector's scan data pin, which
# carried two sg13g2_dlygate4sd3_1 hold cells (2.24 ns at the slow corner), while
# sign-off read that path's func hold at +1.30 ns at the fast corner and +4.6 ns or
# more in both test modes.
#
# Those two cells came from the two-corner hold repairs, which read the divided
# clocks' launches short at the slow corner; repair_hold now leaves those paths to the
# one-corner sessions (corners.tcl). This step stands behind that: after the route
# stage's last hold repair, the session times capture mode (clk alone, test_mode at 1,
# as delay_mux_inputs in clock_taps.tcl does) and lists the hold cells on the paths
# whose setup slack lies under the margin. Back in func mode, each of them takes the
# fastest master of $capture_relief_masters whose func hold slack through its output,
# with both corners loaded, stays at or above the hold margin, and keeps its own master
# where none does. With both corners loaded a divided clock's launch reads short, so
# the step keeps a cell on such a path rather than take away one that sign-off needs.
# Shift mode is not timed here: R31's sign-off read the path above at +20.9 ns of
# shift hold at the fast corner.

# Capture mode's clocking in a func-mode session: the generated clocks and rx_clk go,
# and test_mode puts clk on the bypass muxes. The receiver's inputs, timed from rx_clk
# in func mode, are then left untimed, where the capture constraints time them from clk.
proc capture_timing_on {} {
  set generated {}
  set others {}
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      lappend generated $clock
    } elseif { [get_full_name $clock] ne "clk" } {
      lappend others $clock
    }
  }
  if { [llength $generated] > 0 } {
    delete_generated_clock $generated
  }
  if { [llength $others] > 0 } {
    delete_clock $others
  }
  set_case_analysis 1 [get_ports test_mode]
}

proc capture_timing_off {} {
  unset_case_analysis [get_ports test_mode]
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# The hold cells on capture-mode paths under the margin, and the worst slack
proc capture_hold_cells { margin } {
  capture_timing_on
  set worst [sta::worst_slack -max]
  set ends [find_timing_paths -path_delay max -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1]
  set cells [dict create]
  foreach end [lrange $ends 0 4] {
    utl::info FLW 103 [format "capture mode: %.3f ns at %s" [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set name [file dirname [get_full_name $pin]]
      if { ![regexp {^hold[0-9]+$} $name] } {
        continue
      }
      set master [[[ord::get_db_block] findInst $name] getMaster]
      if { [$master getName] in $::capture_relief_masters } {
        dict set cells $name [$master getName]
      }
    }
  }
  capture_timing_off
  return [list [llength $ends] $worst $cells]
}

proc func_hold_slack { cell } {
  set slack [get_property [get_pins $cell/X] slack_min]
  if { $slack eq "" || $slack eq "INF" } {
    return 1e30
  }
  return $slack
}

proc relieve_capture_setup { margin hold_margin } {
  lassign [capture_hold_cells $margin] endpoints worst cells
  utl::info FLW 100 [format "capture mode: %d endpoints under %.2f ns of setup slack, worst %.3f ns, %d hold cells on them" \
    $endpoints $margin $worst [dict size $cells]]
  set changed 0
  dict for {name master} $cells {
    set cell [get_cells $name]
    set kept $master
    foreach candidate $::capture_relief_masters {
      if { $candidate eq $master } {
        break
      }
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      set slack [func_hold_slack $name]
      if { $slack >= $hold_margin } {
        set kept $candidate
        break
      }
    }
    if { $kept ne $master } {
      incr changed
      utl::info FLW 101 [format "%s: %s for %s, func hold %.3f ns" $name $kept $master [func_hold_slack $name]]
    } else {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
  }
  lassign [capture_hold_cells $margin] endpoints worst cells
  utl::info FLW 102 [format "capture mode after %d hold cells changed: %d endpoints under %.2f ns, worst %.3f ns" \
    $changed $endpoints $margin $worst]
  return $changed
}
