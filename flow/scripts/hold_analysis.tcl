# Hold and delay cells by the hold path that each serves, in one mode at one corner

proc fail { message } {
  puts "HOLD ANALYSIS FAIL: $message"
  exit 1
}

# inputs
foreach name {ANALYSIS_DB ANALYSIS_SIGNOFF HOLD_MODE HOLD_CORNER HOLD_TABLE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set database $::env(ANALYSIS_DB)
set signoff_dir $::env(ANALYSIS_SIGNOFF)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set table_file $::env(HOLD_TABLE)
file delete $table_file
if { $mode ni {func shift capture} } {
  fail "no mode $mode"
}
if { $corner ni {slow_1p08V_125C fast_1p32V_m40C} } {
  fail "no hold corner $corner"
}
set sdc_file constraints/$mode.sdc
set spef_file $signoff_dir/parasitics/$corner.spef
set signoff_report $signoff_dir/report.json
foreach file [list $database $sdc_file $spef_file $signoff_report] {
  if { ![file isfile $file] } {
    fail "no input file $file"
  }
}
set digest [lindex [exec sha256sum $database] 0]
if { $digest ni [exec jq -r {.inputs | to_entries[] | .value} $signoff_report] } {
  fail "$signoff_report was made on another database than $database"
}
set signoff_slack [exec jq -r ".figures.hold_slack_${mode}_${corner}_ns // \"none\"" $signoff_report]
if { ![string is double -strict $signoff_slack] } {
  fail "report.json gives hold_slack_${mode}_${corner}_ns as '$signoff_slack'"
}
file mkdir [file dirname $table_file]
set start_time [clock seconds]

set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/tympanum"}]
source $block_dir/setup.tcl
source $block_dir/clock.tcl

# one corner, sign-off's extraction
# A session that held the slow and the fast views gave the fast corner's paths the slow
# delays, and hid its hold misses, so each session reads exactly one corner.
set work_dir [file rootname $table_file]_views
source flow/scripts/corner_views.tcl
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
set_cmd_units -time ns -capacitance pF

# Sign-off times removal at the asynchronous pins and hold at the clock gates' enables
# as well, and its OCV derates come from the mode's constraints.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if { abs($worst_slack - $signoff_slack) > 0.001 } {
  fail [format "worst hold slack %.4f ns in $mode at $corner, sign-off's %.4f ns" $worst_slack $signoff_slack]
}
set timing_done [clock seconds]

# hold and delay cells
set hold_cells {}
foreach inst [$block getInsts] {
  if { ![regexp {^hold[0-9]+$} [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_(dlygate|buf_)} $master] } {
    fail "[$inst getName] is a $master, neither a delay cell nor a buffer"
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      lappend outputs $iterm
    }
  }
  if { [llength $outputs] != 1 } {
    fail "[$inst getName] has [llength $outputs] outputs"
  }
  lappend hold_cells [list [$inst getName] $master [[lindex $outputs 0] getMTerm]]
}
if { ![llength $hold_cells] } {
  fail "no hold cell hold<N> in $database"
}

# path report
# The timer's path objects give no arrival at the pins along a path, so the clock paths
# are read from its own report with the clock network expanded, that of a generated
# clock included. Every line must be understood.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 6
set pin_line {^\s*(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(\^|v)\s+(\S+)\s+\((\S+)\)$}
set edge_line {^\s*(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+clock (\S+) \((rise|fall) edge\)$}
set term_line {^\s*(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(clock source latency|clock network delay \((ideal|propagated)\)|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|library hold time|library removal time|clock gating hold time)$}
set total_line {^\s*(-?[0-9]+\.[0-9]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$}
set heading_line {^((Startpoint|Endpoint|Path Group|Path Type): .*|\s+\(.*\)|\s*Delay\s+Time\s+Description|-+|\s*)$}
proc report_points { end } {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set where "the report of [get_full_name [$end pin]]"
  set section header
  set points [dict create launch {} capture {} launch_edge {} capture_edge {} arrival {} required {} slack {}]
  foreach line [split $text \n] {
    if { [regexp $::pin_line $line -> delay time edge pin cell] } {
      if { $section ni {launch capture} } {
        fail "pin outside a path in $where: $line"
      }
      dict lappend points $section [list $pin $cell $edge $time]
    } elseif { [regexp $::edge_line $line -> delay time clock] } {
      if { $section eq "header" } {
        set section launch
      } elseif { $section eq "between" } {
        set section capture
      } else {
        fail "clock edge out of place in $where: $line"
      }
      dict set points ${section}_edge $time
    } elseif { [regexp $::term_line $line] } {
      if { $section ni {launch capture} } {
        fail "unexpected line in $where: $line"
      }
    } elseif { [regexp $::total_line $line -> time total] } {
      if { $total eq "data arrival time" && $section eq "launch" } {
        set section between
        dict set points arrival $time
      } elseif { $total eq "data required time" && $section eq "capture" } {
        set section summary
        dict set points required $time
      } elseif { [string match slack* $total] && $section eq "summary" } {
        set section done
        dict set points slack $time
      } elseif { $section ne "summary" } {
        fail "$total out of place in $where: $line"
      }
    } elseif { ![regexp $::heading_line $line] } {
      fail "unparsed line in $where: $line"
    }
  }
  if { $section ne "done" } {
    fail "$where ends in its $section"
  }
  return $points
}

# kinds of path ends
proc pin_element { pin } {
  if { [$pin is_top_level_port] } {
    return [list port {} {} {}]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    set kind sram
  } elseif { $master in $::clock_gate_cells } {
    set kind gate
  } else {
    set kind register
  }
  return [list $kind [$inst getName] $master [[$iterm getMTerm] getName]]
}

proc pin_instance { pin } {
  return [string range $pin 0 [string last / $pin]-1]
}

# the last clock gate on a clock path
proc clock_gate { clock_points } {
  set gate -
  foreach point $clock_points {
    lassign $point pin cell
    if { $cell in $::clock_gate_cells } {
      set gate [pin_instance $pin]
    }
  }
  return $gate
}

proc close_to { first second } {
  return [expr {abs($first - $second) < 1e-5}]
}

# classes
set rows {}
set cell_count 0
foreach cell $hold_cells {
  lassign $cell name master mterm
  set output_pin [get_pins $name/[$mterm getName]]
  incr cell_count
  set ends [find_timing_paths -through $output_pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if { ![llength $ends] } {
    lappend rows [list $name $master "no constrained path" - - - - - - - - - - - -]
    continue
  }

  # worst of the path groups
  set end [lindex $ends 0]
  foreach other [lrange $ends 1 end] {
    if { [$other slack] < [$end slack] } {
      set end $other
    }
  }
  set slack [sta::time_sta_ui [$end slack]]
  set end_pin [$end pin]
  set start_pin [get_property $end startpoint]
  set launch_clock [get_property $end startpoint_clock]
  set capture_clock [get_property $end endpoint_clock]
  set launch_clock [expr {$launch_clock eq "" || $launch_clock eq "NULL" ? "-" : [get_name $launch_clock]}]
  set capture_clock [expr {$capture_clock eq "" || $capture_clock eq "NULL" ? "-" : [get_name $capture_clock]}]
  set points [report_points $end]
  if { ![close_to [dict get $points slack] $slack] } {
    fail "the report of [get_full_name $end_pin] gives slack [dict get $points slack], the timer $slack"
  }
  if { ![close_to [dict get $points arrival] [sta::time_sta_ui [[$end path] arrival]]] } {
    fail "the report of [get_full_name $end_pin] gives arrival [dict get $points arrival]"
  }

  # launch clock path
  # The timer's startpoint is the output of the launching register or the input port. A
  # register's clock pin is the point before it.
  set start_name [get_full_name $start_pin]
  set launch_points [dict get $points launch]
  set start_index [lsearch -exact -index 0 $launch_points $start_name]
  if { $start_index < 0 } {
    fail "the report of [get_full_name $end_pin] does not pass its startpoint $start_name"
  }
  if { ![close_to [lindex $launch_points $start_index 3] [sta::time_sta_ui [[[$end path] start_path] arrival]]] } {
    fail "the report of [get_full_name $end_pin] gives its startpoint at [lindex $launch_points $start_index 3]"
  }
  set data_points [lrange $launch_points $start_index end]
  set launch_points [lrange $launch_points 0 $start_index-1]
  lassign [pin_element $start_pin] start_kind start_inst start_master
  lassign [pin_element $end_pin] end_kind end_inst end_master end_port
  if { $start_kind ne "port" && ([llength $launch_points] == 0 \
    || [pin_instance [lindex $launch_points end 0]] ne [pin_instance $start_name]) } {
    fail "the report of [get_full_name $end_pin] gives no clock pin of $start_inst before its startpoint"
  }
  if { $start_kind eq "port" && [llength $launch_points] } {
    fail "the report of [get_full_name $end_pin] gives clock pins before the input port $start_name"
  }
  set capture_points [dict get $points capture]
  if { [llength $capture_points] } {
    set target [$end target_clk_path]
    if { $target eq "NULL" || [lindex $capture_points end 0] ne [get_full_name [$target pin]] \
      || ![close_to [lindex $capture_points end 3] [sta::time_sta_ui [$target arrival]]] } {
      fail "the report of [get_full_name $end_pin] ends its capture clock at [lindex $capture_points end 0]"
    }
  }

  # unshared clock insertion
  # Both clock paths are walked back to the last pin that they share, the driver of the
  # first net in common. Without one, each side counts from its own clock edge.
  set capture_times [dict create]
  foreach point $capture_points {
    dict set capture_times [lindex $point 0] [lindex $point 3]
  }
  set common -
  foreach point [lreverse $launch_points] {
    if { [dict exists $capture_times [lindex $point 0]] } {
      set common [lindex $point 0]
      break
    }
  }
  set launch_end [expr {[llength $launch_points] ? [lindex $launch_points end 3] : [dict get $points launch_edge]}]
  set capture_end [expr {[llength $capture_points] ? [lindex $capture_points end 3] : [dict get $points capture_edge]}]
  if { $common ne "-" } {
    set launch_start [lindex [lsearch -exact -index 0 -inline $launch_points $common] 3]
    set capture_start [dict get $capture_times $common]
  } else {
    set launch_start [dict get $points launch_edge]
    set capture_start [dict get $points capture_edge]
  }
  set launch_latency [expr {$launch_end - $launch_start}]
  set capture_latency [expr {$capture_end - $capture_start}]

  # The timer checks hold at the flops' scan data pins with scan_en held low as well, so a
  # chain's paths are told apart by their shape and not by the mode.
  set launch_gate [clock_gate $launch_points]
  set capture_gate [clock_gate $capture_points]
  set plain_path 1
  foreach point [lrange $data_points 1 end-1] {
    if { ![regexp {^sg13g2_(buf_|dlygate)} [lindex $point 1]] } {
      set plain_path 0
    }
  }
  set scan_input [expr {$end_port eq "SCD" || ([string match scan_lockup_* $end_inst] && $end_port eq "D")}]
  if { $start_kind eq "port" } {
    set class "from a port"
  } elseif { $end_kind eq "port" } {
    set class "to a port"
  } elseif { $scan_input && $start_kind eq "register" && $plain_path } {
    set class "scan chain neighbours"
  } elseif { $end_kind eq "sram" } {
    set class "into an SRAM"
  } elseif { $start_kind eq "sram" } {
    set class "out of an SRAM"
  } elseif { $start_kind ne "register" || $end_kind ne "register" || $launch_clock eq "-" || $capture_clock eq "-" } {
    set class other
  } elseif { $launch_clock ne "clk" || $capture_clock ne "clk" } {
    set class "$launch_clock -> $capture_clock"
  } elseif { $launch_gate eq "-" && $capture_gate eq "-" } {
    set class "clk, both ungated"
  } elseif { $launch_gate eq "-" } {
    set class "clk, ungated to gated"
  } elseif { $capture_gate eq "-" } {
    set class "clk, gated to ungated"
  } elseif { $launch_gate eq $capture_gate } {
    set class "clk, within one gate's subtree"
  } else {
    set class "clk, between two gates' subtrees"
  }
  lappend rows [list $name $master $class [format %.6f $slack] [$end check_role] $launch_clock $capture_clock \
    $start_name [get_full_name $end_pin] [$end end_transition] $launch_gate $capture_gate $common \
    [format %.6f $launch_latency] [format %.6f $capture_latency]]
}

# table
set target [open $table_file.new w]
puts $target "# database $database"
puts $target "# signoff $signoff_dir"
puts $target "# mode $mode"
puts $target "# corner $corner"
puts $target [format "# worst_hold_slack_ns %.6f %.6f" $worst_slack $signoff_slack]
puts $target [join {cell master class slack_ns check launch_clock capture_clock startpoint endpoint transition \
  launch_gate capture_gate common_point launch_ns capture_ns} \t]
foreach row $rows {
  puts $target [join $row \t]
}
puts $target [format "# seconds %d %d" [expr {$timing_done - $start_time}] [expr {[clock seconds] - $timing_done}]]
puts $target "# cells $cell_count"
close $target
file rename -force $table_file.new $table_file
puts "table in $table_file"
puts "HOLD SESSION DONE"
