# Clock network power and clk's insertion delay by stage, on a final database and its sign-off run

proc fail { message } {
  puts "ANALYSIS FAIL: $message"
  exit 1
}

# inputs
foreach name {ANALYSIS_DB ANALYSIS_SIGNOFF ANALYSIS_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set database $::env(ANALYSIS_DB)
set signoff_dir $::env(ANALYSIS_SIGNOFF)
set report_file $::env(ANALYSIS_REPORT)
file delete $report_file
set power_table $signoff_dir/power/instances.tsv
set clock_list $signoff_dir/power/clocks.log
set board_loads $signoff_dir/power/ports.sdc
set signoff_report $signoff_dir/report.json
set slow_spef $signoff_dir/parasitics/slow_1p08V_125C.spef
set typical_spef $signoff_dir/parasitics/typ_1p20V_25C.spef
foreach file [list $database $power_table $clock_list $board_loads $signoff_report $slow_spef $typical_spef] {
  if { ![file isfile $file] } {
    fail "no input file $file"
  }
}
file mkdir [file dirname $report_file]
set start_time [clock seconds]

set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/tympanum"}]
source $block_dir/setup.tcl
source $block_dir/clock.tcl

proc out { section text } {
  append ::sections($section) $text "\n"
}

# Names in the database escape their brackets, and sign-off's files do not.
proc plain { name } {
  return [string map {\\ {}} $name]
}

proc sum { values } {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] : 0.0}]
}

# sign-off's figures
proc signoff_figure { name } {
  set value [exec jq -r ".figures.$name // \"none\"" $::signoff_report]
  if { $value ne "none" && ![string is double -strict $value] } {
    fail "report.json gives $name as '$value'"
  }
  return $value
}

# clock and sequential lists
# clocks.log names each instance whose output carries a clock, and each register.
set listed [dict create]
set source [open $clock_list]
set finished 0
while { [gets $source line] >= 0 } {
  if { [regexp {^GROUP (clock|sequential) (\S+)$} $line -> group name] } {
    dict set listed $name $group
  } elseif { $line eq "SCRIPT FINISHED" } {
    set finished 1
  } elseif { ![string match "CLOCK *" $line] } {
    fail "unparsed line in $clock_list: $line"
  }
}
close $source
if { !$finished } {
  fail "$clock_list ends before SCRIPT FINISHED"
}

# instance power
# Sign-off puts pads and SRAMs in their own groups by cell before it looks at the
# clock and sequential lists, so the clock pads count as pads.
set source [open $power_table]
gets $source header
if { $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
  fail "unexpected header in $power_table: $header"
}
set instance_power [dict create]
set instance_master [dict create]
set tsv_total 0.0
foreach group {clock sequential combinational macro pad} {
  dict set group_count $group 0
  foreach part {internal switching leakage total} {
    dict set group_power $group $part 0.0
  }
}
while { [gets $source line] >= 0 } {
  set fields [split $line \t]
  lassign $fields name master internal switching leakage total
  if { [llength $fields] != 6 || ![string is double -strict $internal] || ![string is double -strict $switching] \
    || ![string is double -strict $leakage] || ![string is double -strict $total] } {
    fail "unparsed line in $power_table: $line"
  }
  if { [string match RM_IHPSG13_* $master] } {
    set group macro
  } elseif { [string match sg13g2_IOPad* $master] } {
    set group pad
  } elseif { [dict exists $listed $name] } {
    set group [dict get $listed $name]
  } else {
    set group combinational
  }
  dict incr group_count $group
  foreach part {internal switching leakage total} value [list $internal $switching $leakage $total] {
    dict set group_power $group $part [expr {[dict get $group_power $group $part] + $value * 1e3}]
  }
  set tsv_total [expr {$tsv_total + $total * 1e3}]
  dict set instance_power $name [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  dict set instance_master $name $master
}
close $source

# slow corner, func mode, sign-off's extraction
set corner slow_1p08V_125C
set work_dir [file rootname $report_file]_views
source flow/scripts/corner_views.tcl
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $slow_spef
set_cmd_units -time ns -capacitance pF

# A first timing query through get_property crashed openroad (signal 11) on R27's
# database, so the timer is brought up to date by a report first.
report_worst_slack -max -digits 3

proc sta_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# the input of a clock cell that carries a clock of its output, or NULL at a root
proc clock_input { inst output } {
  set output_clocks [get_property [sta_pin $output] clocks]
  set found {}
  foreach iterm [$inst getITerms] {
    if { $iterm eq $output || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach clock [get_property [sta_pin $iterm] clocks] {
      if { $clock in $output_clocks } {
        lappend found $iterm
        break
      }
    }
  }
  if { [llength $found] > 1 } {
    fail "[$inst getName] passes a clock from more than one input"
  }
  return [expr {[llength $found] ? [lindex $found 0] : "NULL"}]
}

# The tree cells from the clock's root down to a net's driver, each as {instance
# input output}. The walk stops at a port's net, outside the core, and at a cell that
# passes no clock of its output, such as the divider's register.
set tree_cells [dict create]
proc cells_above { net } {
  if { [dict exists $::tree_cells $net] } {
    return [dict get $::tree_cells $net]
  }
  set cells {}
  set driver [$net getFirstOutput]
  if { [llength [$net getBTerms]] == 0 && $driver ne "NULL" } {
    set inst [$driver getInst]
    set input [clock_input $inst $driver]
    if { $input ne "NULL" } {
      set cells [concat [cells_above [$input getNet]] [list [list $inst $input $driver]]]
    }
  }
  dict set ::tree_cells $net $cells
  return $cells
}

# buffers from the clock's root to a net's loads
proc net_level { net } {
  set level 0
  foreach cell [cells_above $net] {
    if { [string match sg13g2_buf_* [[[lindex $cell 0] getMaster] getName]] } {
      incr level
    }
  }
  return $level
}

proc trunk_net { net } {
  set rule [$net getNonDefaultRule]
  return [expr {$rule ne "NULL" && [$rule getName] eq $::clock_trunk_rule}]
}

# clk's arrival at a pin, midway between early and late as sign-off takes it, from
# the clock edge of the transition
set clk_clock [get_clocks clk]
if { [llength $clk_clock] != 1 } {
  fail "func.sdc defines no clock clk"
}
set clk_source [get_full_name [get_property $clk_clock sources]]
lassign [lmap time [$clk_clock waveform] {sta::time_sta_ui $time}] rise_edge fall_edge
set arrivals [dict create]
proc arrival { pin transition } {
  set key "[get_full_name $pin] $transition"
  if { [dict exists $::arrivals $key] } {
    return [dict get $::arrivals $key]
  }
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $side]
    if { $path eq "NULL" } {
      fail "no $transition arrival of clk at [get_full_name $pin]"
    }
    set start [$path start_path]
    if { [get_full_name [$start pin]] ne $::clk_source || [$start edge] ne [dict get {rise ^ fall v} $transition] } {
      fail "the $transition arrival at [get_full_name $pin] does not come from clk's own edge"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  set edge [expr {$transition eq "rise" ? $::rise_edge : $::fall_edge}]
  set time [expr {[sum $times] / 2.0 - $edge}]
  dict set ::arrivals $key $time
  return $time
}

# clock sinks
# Register and SRAM clock pins, and the clock gates' clock pins
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
set gates {}
set sinks $register_pins
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $clock_gate_cells } {
    lappend gates $inst
    dict set sinks [$inst findITerm CLK] 1
  }
}
proc leaf_net { net } {
  foreach iterm [$net getITerms] {
    if { [dict exists $::sinks $iterm] } {
      return 1
    }
  }
  return 0
}

# registers of clk
# A register that clk reaches alone counts, as in sign-off's clock figures. Each is
# timed on the transition of its own active edge, which for the lock-up latches is the
# fall.
set falling [dict create]
foreach pin [all_registers -fall_clock clk -clock_pins] {
  dict set falling [sta::sta_to_db_pin $pin] 1
}
set clk_registers {}
set other_registers 0
set shared_registers 0
set gated_registers [dict create]
set other_gates [dict create]
dict for {iterm pin} $register_pins {
  set clocks [get_property $pin clocks]
  if { [$iterm getNet] eq "NULL" } {
    dict set gated_registers [$iterm getInst] 0
    incr other_registers
    continue
  }
  set cells [cells_above [$iterm getNet]]
  set gate_cells {}
  foreach cell $cells {
    if { [[[lindex $cell 0] getMaster] getName] in $clock_gate_cells } {
      lappend gate_cells [lindex $cell 0]
    }
  }
  dict set gated_registers [$iterm getInst] [llength $gate_cells]
  if { $clk_clock ni $clocks } {
    incr other_registers
    foreach gate $gate_cells {
      dict set other_gates $gate 1
    }
    continue
  }
  if { [llength $clocks] > 1 } {
    incr shared_registers
    continue
  }
  lappend clk_registers [list $iterm [expr {[dict exists $falling $iterm] ? "fall" : "rise"}] $cells $gate_cells]
}
if { ![llength $clk_registers] } {
  fail "clk reaches no register alone in $database"
}

# insertion by stage
# The trunk runs from the pad's core-side pin to the loads of the last trunk net above
# the register's first clock gate. The branch runs from there to the gate's clock pin,
# or for a register without a gate to the input of its last tree cell.
foreach stage {pad mux trunk branch gate subtree leaf total} {
  set stage_times($stage) {}
}
set signoff_times {}
set nested_gates 0
set gate_registers [dict create]
set ungated_registers {}
set micron [$block getDbUnitsPerMicron]
proc pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    fail "no location for [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  return [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]]
}
foreach entry $clk_registers {
  lassign $entry iterm transition cells gate_cells
  set register_pin [dict get $register_pins $iterm]
  set total [arrival $register_pin $transition]
  lappend stage_times(total) $total
  if { ![[[$iterm getInst] getMaster] isBlock] } {
    lappend signoff_times $total
  }

  set pad_index -1
  set gate_index -1
  set trunk_index -1
  set mux_time {}
  set index 0
  foreach cell $cells {
    lassign $cell inst input output
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_IOPad* $master] && $pad_index < 0 } {
      set pad_index $index
    } elseif { [string match sg13g2_mux* $master] } {
      lappend mux_time [expr {[arrival [sta_pin $output] $transition] - [arrival [sta_pin $input] $transition]}]
    }
    if { $master in $clock_gate_cells } {
      if { $gate_index < 0 } {
        set gate_index $index
      }
    } elseif { $gate_index < 0 && [trunk_net [$output getNet]] } {
      set trunk_index $index
    }
    incr index
  }
  if { $pad_index < 0 } {
    fail "no pad on clk's path to [get_full_name $register_pin]"
  }
  set clk_pad_output [sta_pin [lindex $cells $pad_index 2]]
  set pad_time [arrival $clk_pad_output $transition]
  lappend stage_times(pad) $pad_time
  if { [llength $mux_time] } {
    lappend stage_times(mux) [sum $mux_time]
  }

  if { $trunk_index < 0 } {
    set trunk_end $pad_time
  } elseif { $trunk_index == [llength $cells] - 1 } {
    set trunk_end $total
  } else {
    set trunk_end [arrival [sta_pin [lindex $cells [expr {$trunk_index + 1}] 1]] $transition]
  }
  lappend stage_times(trunk) [expr {$trunk_end - $pad_time}]

  set last_input [arrival [sta_pin [lindex $cells end 1]] $transition]
  lappend stage_times(leaf) [expr {$total - $last_input}]
  if { $gate_index >= 0 } {
    lassign [lindex $cells $gate_index] gate clock_pin gated_clock
    set gate_input [arrival [sta_pin $clock_pin] $transition]
    set gate_output [arrival [sta_pin $gated_clock] $transition]
    lappend stage_times(branch) [expr {$gate_input - $trunk_end}]
    lappend stage_times(gate) [expr {$gate_output - $gate_input}]
    lappend stage_times(subtree) [expr {$total - $gate_output}]
  } else {
    lappend stage_times(branch) [expr {$last_input - $trunk_end}]
  }
  if { [llength $gate_cells] > 1 } {
    incr nested_gates
  }
  # Levels count the cells from the gate to the register, the gate included.
  set location [pin_location $iterm]
  set tree_instances [lmap cell $cells {lindex $cell 0}]
  foreach gate $gate_cells {
    set gated_clock [arrival [sta_pin [$gate findITerm GCLK]] $transition]
    set gate_clock [arrival [sta_pin [$gate findITerm CLK]] $transition]
    set levels [expr {[llength $cells] - [lsearch -exact $tree_instances $gate]}]
    dict lappend gate_registers $gate [list $total [expr {$total - $gated_clock}] [expr {$total - $gate_clock}] \
      $levels {*}$location]
  }
  if { ![llength $gate_cells] } {
    lappend ungated_registers [list $total [llength $cells] {*}$location [[[$iterm getInst] getMaster] isBlock]]
  }
}

proc stage_row { title values } {
  if { ![llength $values] } {
    return [format "%-52s %9d %9s %9s %9s" $title 0 - - -]
  }
  return [format "%-52s %9d %9.3f %9.3f %9.3f" $title [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[sum $values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

out 3 "3. clk's insertion by stage, slow_1p08V_125C, func mode, sign-off's extraction"
out 3 ""
out 3 "Arrivals are midway between the early and late arrival of each register's active"
out 3 "edge (OCV derates 0.95 and 1.05), counted from the edge at the clk port."
out 3 ""
out 3 [format "%-52s %9s %9s %9s %9s" stage registers min_ns mean_ns max_ns]
foreach {stage title} {
  pad "pad (port to the pad's core-side pin)"
  mux "bypass mux"
  trunk "trunk (to the last trunk net's loads)"
  branch "branch (trunk end to gate or last tree cell)"
  gate "clock gate cell (CLK to GCLK)"
  subtree "gate subtree (GCLK to register clock pin)"
  leaf "leaf (last tree cell's input to register pin)"
} {
  out 3 [stage_row $title $stage_times($stage)]
}
out 3 ""
set sorted [lsort -real $stage_times(total)]
set count [llength $sorted]
set median [lindex $sorted [expr {$count / 2}]]
set mean [expr {[sum $sorted] / $count}]
out 3 [format "%-52s %9s %9s %9s %9s %9s" "total arrival" registers min_ns median_ns max_ns mean_ns]
out 3 [format "%-52s %9d %9.3f %9.3f %9.3f %9.3f" "all clk registers, SRAMs included" $count \
  [lindex $sorted 0] $median [lindex $sorted end] $mean]
set sorted [lsort -real $signoff_times]
set signoff_mean [expr {[sum $sorted] / [llength $sorted]}]
out 3 [format "%-52s %9d %9.3f %9.3f %9.3f %9.3f" "flops and latches (sign-off's population)" [llength $sorted] \
  [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] $signoff_mean]
set signoff_arrival [signoff_figure clock_arrival_clk_func_slow_1p08V_125C_ns]
if { $signoff_arrival eq "none" } {
  out 3 "sign-off's report.json gives no clock_arrival_clk_func_slow_1p08V_125C_ns"
} else {
  out 3 [format "sign-off's clock_arrival_clk_func_slow_1p08V_125C_ns: %.4f ns, this mean %.4f ns (%+.4f ns)" \
    $signoff_arrival $signoff_mean [expr {$signoff_mean - $signoff_arrival}]]
}
if { ![llength $stage_times(mux)] } {
  out 3 "No clk register has a bypass mux on its path in func mode."
}
out 3 "Per register, total = pad + bypass mux + trunk + branch + clock gate + gate subtree"
out 3 "with a gate, and pad + bypass mux + trunk + branch + leaf without one."
out 3 "Left out: $other_registers register clock pins of other clocks alone and $shared_registers of clk and"
out 3 "another clock. $nested_gates clk registers sit behind more than one gate."

# clock gates of clk
# A gate counts when clk alone clocks its registers. Its path for a new tap is the one
# the clock stage tries: from the nearest register leaf up to the root, where a net
# with fewer loads than the cluster size has room for the gate. The predicted change
# of its registers' arrival is the difference of the two nets' drivers' arrivals.
set register_leaves {}
foreach inst [$block getInsts] {
  if { [string match $clock_sram_leaf_pattern [$inst getName]] } {
    lappend register_leaves $inst
  }
}
proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}
proc driver_arrival { net } {
  return [arrival [sta_pin [$net getFirstOutput]] rise]
}

# bounding box and centroid of a list of x y locations
proc register_spread { locations } {
  set xs [lmap location $locations {lindex $location 0}]
  set ys [lmap location $locations {lindex $location 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys] [expr {[sum $xs] / [llength $xs]}] [expr {[sum $ys] / [llength $ys]}]]
}

set gate_rows {}
set other_gate_count 0
foreach gate $gates {
  if { ![dict exists $gate_registers $gate] || [dict exists $other_gates $gate] } {
    incr other_gate_count
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set clock_net [$clock_pin getNet]
  set level [net_level $clock_net]
  set clock_arrival [arrival [sta_pin $clock_pin] rise]
  set gate_delay [expr {[arrival [sta_pin [$gate findITerm GCLK]] rise] - $clock_arrival}]
  set entries [dict get $gate_registers $gate]
  set subtree [lmap entry $entries {lindex $entry 1}]
  set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]
  set slack [get_property [sta_pin [$gate findITerm GATE]] slack_max]
  if { ![string is double -strict $slack] } {
    fail "no setup slack at [plain [$gate getName]]/GATE"
  }

  lassign [$clock_pin getAvgXY] found x y
  set nearest ""
  set nearest_distance inf
  foreach leaf $register_leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    fail "no register leaf $clock_sram_leaf_pattern near [plain [$gate getName]]"
  }
  set leaf_input_net [[$nearest findITerm A] getNet]
  set up {}
  set down {}
  foreach cell [cells_above $leaf_input_net] {
    set net [[lindex $cell 2] getNet]
    if { $net eq $clock_net || [load_count $net] >= $clock_cluster_size } {
      continue
    }
    set net_level [net_level $net]
    if { $net_level < $level } {
      lappend up [list $net_level $net]
    } elseif { $net_level > $level } {
      lappend down [list $net_level $net]
    }
  }
  set current [driver_arrival $clock_net]
  set up_change -
  if { [llength $up] } {
    lassign [lindex [lsort -integer -index 0 $up] end] up_level net
    set up_change [format "%+.3f@%d" [expr {[driver_arrival $net] - $current}] $up_level]
  }
  set down_change -
  if { [llength $down] } {
    lassign [lindex [lsort -integer -index 0 $down] 0] down_level net
    set down_change [format "%+.3f@%d" [expr {[driver_arrival $net] - $current}] $down_level]
  }

  # delay-balance buffers above the gate
  set cells [cells_above $clock_net]
  set chain_delay 0.0
  foreach cell $cells {
    lassign $cell inst input output
    if { [string match clkbuf_skew_* [$inst getName]] } {
      set chain_delay [expr {$chain_delay + [arrival [sta_pin $output] rise] - [arrival [sta_pin $input] rise]}]
    }
  }

  # placement and depth
  if { ![string match sg13g2_IOPad* [[[lindex $cells 0 0] getMaster] getName]] } {
    fail "clk's path to [plain [$gate getName]]/CLK does not begin at a pad"
  }
  set insertion [lmap entry $entries {lindex $entry 2}]
  set placement [list {*}[pin_location $clock_pin] {*}[register_spread [lmap entry $entries {lrange $entry 4 5}]] \
    [tcl::mathfunc::min {*}$insertion] [tcl::mathfunc::max {*}$insertion] \
    [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 3}]] [llength $cells]]

  lappend gate_rows [list [plain [$gate getName]] [llength $entries] $level $clock_arrival \
    [tcl::mathfunc::min {*}$subtree] [tcl::mathfunc::max {*}$subtree] $slack [llength $up] [llength $down] \
    $up_change $down_change $gate_delay $latest $chain_delay $placement]
}
if { ![llength $gate_rows] } {
  fail "no clock gate of clk's registers in $database"
}

out 4 "4. Clock gates of clk, slow_1p08V_125C, func mode"
out 4 ""
out 4 "Level counts the buffers from the root to the gate's clock pin. Subtree is GCLK to"
out 4 "its registers. Up and down count the nets with fewer than $clock_cluster_size loads, above and below"
out 4 "the gate's level, on the path from the nearest register leaf ($clock_sram_leaf_pattern) to"
out 4 "the root. A change is the predicted move of its registers' arrival for the nearest"
out 4 "such net, from the drivers' arrivals, at the level after the @. $other_gate_count gates of"
out 4 "other clocks are left out."
out 4 ""
out 4 [format "%9s %5s %8s %10s %10s %9s %3s %4s %10s %10s  %s" registers level clk_ns subtree_min subtree_max \
  slack_ns up down up_ns down_ns gate]
foreach row [lsort -real -index 3 $gate_rows] {
  lassign $row name registers level clock_arrival subtree_min subtree_max slack up down up_change down_change
  out 4 [format "%9d %5d %8.3f %10.3f %10.3f %9.3f %3d %4d %10s %10s  %s" $registers $level $clock_arrival \
    $subtree_min $subtree_max $slack $up $down $up_change $down_change $name]
}

# placement and depth of the gates
out 4 ""
out 4 "The same gates by place and depth. Locations are clock pins' in um: the gate's own, and"
out 4 "the box and centroid of its registers'. Insertion runs from the gate's clock pin to its"
out 4 "earliest and latest register. Levels count the cells from the gate's clock pin to its"
out 4 "deepest register, the gate included, and above counts the cells from the clk pad to the"
out 4 "gate's clock pin, the pad included."
out 4 ""
set placement_format "%8s %8s %8s %8s %8s %8s %10s %10s %9s %9s %6s %5s  %s"
out 4 [format $placement_format gate_x gate_y box_x0 box_y0 box_x1 box_y1 centroid_x centroid_y \
  first_ns last_ns levels above gate]
foreach row [lsort -real -index 3 $gate_rows] {
  lassign [lindex $row 14] x y box_x0 box_y0 box_x1 box_y1 centroid_x centroid_y first last levels above
  out 4 [format "%8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f %9.3f %9.3f %6d %5d  %s" $x $y \
    $box_x0 $box_y0 $box_x1 $box_y1 $centroid_x $centroid_y $first $last $levels $above [lindex $row 0]]
}

# clk's registers without a gate
if { ![llength $ungated_registers] } {
  fail "every clk register in $database sits behind a clock gate"
}
set ungated_times [lmap entry $ungated_registers {lindex $entry 0}]
set ungated_srams [sum [lmap entry $ungated_registers {lindex $entry 4}]]
lassign [register_spread [lmap entry $ungated_registers {lrange $entry 2 3}]] \
  box_x0 box_y0 box_x1 box_y1 centroid_x centroid_y
out 4 ""
out 4 "clk's registers without a clock gate above them, SRAMs included. Their insertion runs"
out 4 "from the clk edge at the port, as in section 3, and levels count the cells from the clk"
out 4 "pad to the deepest register, the pad included."
out 4 ""
out 4 [format "%9s %5s %8s %8s %8s %8s %10s %10s %9s %9s %6s" registers srams box_x0 box_y0 box_x1 box_y1 \
  centroid_x centroid_y first_ns last_ns levels]
out 4 [format "%9d %5d %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f %9.3f %9.3f %6d" [llength $ungated_registers] \
  [expr {int($ungated_srams)}] $box_x0 $box_y0 $box_x1 $box_y1 $centroid_x $centroid_y \
  [tcl::mathfunc::min {*}$ungated_times] [tcl::mathfunc::max {*}$ungated_times] \
  [tcl::mathfunc::max {*}[lmap entry $ungated_registers {lindex $entry 1}]]]

# insertion floor
# A gate hung at the root's net would see its clock at the pad's core-side pin, so the
# latest register behind it would arrive the gate's own delay and its subtree later.
# Where it hangs now, without the delay-balance buffers above it, its clock pin would
# see the builder's trunk and branch alone.
set pad_rise [arrival $clk_pad_output rise]
set needs {}
foreach row $gate_rows {
  lassign $row name registers level clock_arrival subtree_min subtree_max slack up down up_change down_change \
    gate_delay latest chain_delay
  set need [expr {$gate_delay + $subtree_max}]
  lappend needs [list $need $name $registers $gate_delay $subtree_max $clock_arrival $chain_delay $latest \
    [expr {$clock_arrival - $chain_delay + $need}]]
}
set needs [lsort -real -decreasing -index 0 $needs]
lassign [lindex $needs 0] need root_gate
set chain_entry [lindex [lsort -real -decreasing -index 8 $needs] 0]
set chain_gate [lindex $chain_entry 1]
set chain_floor [lindex $chain_entry 8]

out 5 "5. Insertion floor of clk, slow_1p08V_125C"
out 5 ""
out 5 [format "%-58s %8s  %s" figure ns gate]
out 5 [format "%-58s %8.3f" "pad's core-side pin, rise" $pad_rise]
out 5 [format "%-58s %8.3f  %s" "largest gate delay plus subtree to its latest register" $need $root_gate]
out 5 [format "%-58s %8.3f  %s" "floor, every gate hung at the root's net" [expr {$pad_rise + $need}] $root_gate]
out 5 [format "%-58s %8.3f  %s" "floor, gates where they hang, less balance buffers above" $chain_floor $chain_gate]
out 5 [format "%-58s %8.3f" "clk's registers now, mean (section 3)" $mean]
out 5 [format "%-58s %8.3f" "clk's registers now, latest (section 3)" [lindex [lsort -real $stage_times(total)] end]]
out 5 ""
out 5 [format "%9s %8s %10s %8s %8s %9s %9s  %s" registers gate_ns subtree_ns need_ns clk_ns chains_ns latest_ns gate]
foreach entry [lrange $needs 0 9] {
  lassign $entry need name registers gate_delay subtree_max clock_arrival chain_delay latest
  out 5 [format "%9d %8.3f %10.3f %8.3f %8.3f %9.3f %9.3f  %s" $registers $gate_delay $subtree_max $need \
    $clock_arrival $chain_delay $latest $name]
}

# clock network by component
# Every instance on clocks.log's clock list, the pads included. The flow names its
# dummy loads and added buffers, and the rest are told apart by what their output
# drives. Levels are taken here, while the slow corner's timer still knows the clocks.
set network {}
foreach {name group} $listed {
  if { $group eq "clock" } {
    lappend network $name
  }
}
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set component [dict create]
set trunk_level [dict create]
set driven_net [dict create]
foreach name $network {
  if { ![dict exists $instances $name] } {
    fail "clocks.log names $name, which is not in $database"
  }
  set inst [dict get $instances $name]
  if { ![dict exists $instance_power $name] } {
    fail "instances.tsv gives no power for $name"
  }
  set master [[$inst getMaster] getName]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } {
      lappend outputs $iterm
    }
  }
  if { ![llength $outputs] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] eq "INOUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" } {
        lappend outputs $iterm
      }
    }
  }
  if { [llength $outputs] > 1 } {
    fail "$name drives more than one net"
  }
  set net [expr {[llength $outputs] ? [[lindex $outputs 0] getNet] : "NULL"}]
  dict set driven_net $name $net
  if { [string match sg13g2_IOPad* $master] } {
    set kind "clock pads"
  } elseif { [string match sg13g2_mux* $master] } {
    set kind "bypass muxes"
  } elseif { $master in $clock_gate_cells } {
    set kind "clock gates"
  } elseif { [string match clkload* $name] } {
    set kind "dummy loads clkload*"
  } elseif { [string match clkbuf_skew_* $name] } {
    set kind "delay-balance chains clkbuf_skew_*"
  } elseif { [string match clkbuf_balance_* $name] } {
    set kind "rx_clk balance clkbuf_balance_*"
  } elseif { [string match clkbuf_cut_* $name] } {
    set kind "cut-off leaf buffers clkbuf_cut_*"
  } elseif { ![string match sg13g2_buf_* $master] } {
    set kind "other clock cells"
  } elseif { $net ne "NULL" && [trunk_net $net] } {
    set kind "trunk buffers"
    dict set trunk_level $name [net_level [[$inst findITerm A] getNet]]
  } elseif { $net ne "NULL" && [leaf_net $net] } {
    set kind "leaf buffers"
  } else {
    set kind [format "builder buffers below the trunk, level %2d" [net_level [[$inst findITerm A] getNet]]]
  }
  dict set component $name $kind
}

# registers behind gates, for the sequential group's split
set register_kind [dict create]
dict for {iterm pin} $register_pins {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_dl* $master] } {
    set kind "latches"
  } elseif { [dict get $gated_registers $inst] } {
    set kind "flops behind a clock gate"
  } else {
    set kind "flops without a clock gate"
  }
  dict set register_kind [plain [$inst getName]] $kind
}
set slow_done [clock seconds]

# typical corner
# Sign-off's power is at the typical corner, so the switching split takes the typical
# Liberty's pin capacitance. Its libraries are read into this session once the slow
# corner's timing is taken, because a second library of the same cells takes over the
# timer's views: nothing is timed after this.
set slow_libraries [lmap library [get_libs *] {get_name $library}]
set corner typ_1p20V_25C
source flow/scripts/corner_views.tcl
set typical_libraries {}
foreach library [get_libs *] {
  if { [get_name $library] ni $slow_libraries } {
    lappend typical_libraries [get_name $library]
  }
}
set pin_capacitances [dict create]
proc pin_capacitance { iterm } {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if { [dict exists $::pin_capacitances $key] } {
    return [dict get $::pin_capacitances $key]
  }
  set capacitance {}
  foreach library $::typical_libraries {
    set port [get_lib_pins -quiet $library/$key]
    if { [llength $port] } {
      set capacitance [get_property [lindex $port 0] capacitance]
      break
    }
  }
  # Bond pads are covers without a Liberty view, and load no net.
  if { $capacitance eq {} && [$master getType] eq "COVER" } {
    set capacitance 0.0
  }
  if { $capacitance eq {} } {
    fail "no typical Liberty pin for $key"
  }
  dict set ::pin_capacitances $key $capacitance
  return $capacitance
}

# wire capacitance of the typical extraction
# The SPEF gives each net's wire capacitance alone (PIN_CAP NONE), in pF.
set spef_names [dict create]
set wire_capacitances [dict create]
set source [open $typical_spef]
while { [gets $source line] >= 0 } {
  if { [string index $line 0] ne "*" } {
    continue
  }
  if { [regexp {^\*D_NET (\S+) (\S+)} $line -> name capacitance] } {
    if { [dict exists $spef_names $name] } {
      set name [dict get $spef_names $name]
    }
    dict set wire_capacitances [plain $name] $capacitance
  } elseif { [regexp {^(\*[0-9]+) (\S+)$} $line -> key name] } {
    dict set spef_names $key $name
  } elseif { [regexp {^\*C_UNIT (\S+) (\S+)} $line -> scale unit] && ($scale != 1 || $unit ne "PF") } {
    fail "$typical_spef gives capacitance in $scale $unit, not 1 PF"
  }
}
close $source
if { ![dict size $wire_capacitances] } {
  fail "no D_NET in $typical_spef"
}

# board loads
set port_loads [dict create]
set source [open $board_loads]
while { [gets $source line] >= 0 } {
  if { [regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port] } {
    dict set port_loads $port $load
  }
}
close $source

# switching split
# Each clock net's driver pays for its wire and its load pins in the ratio of their
# capacitance.
set split_parts {
  sink "sink clock pins (registers, SRAMs)"
  " gated" "  of registers behind a clock gate"
  " ungated" "  of registers and SRAMs without one"
  tree "tree pins (buffers, gates, muxes, pads)"
  dummy "dummy load pins (clkload*)"
  other "other pins"
  board "board load at a port"
  leaf_wire "wires, leaf nets"
  upper_wire "wires, upper nets"
}
foreach {part title} $split_parts {
  set split_power($part) 0.0
  set split_capacitance($part) 0.0
}
set clock_nets 0
set unrouted_nets {}
foreach name $network {
  set net [dict get $driven_net $name]
  set switching [lindex [dict get $instance_power $name] 1]
  if { $net eq "NULL" } {
    if { $switching > 0.0 } {
      fail "$name draws switching power with no net"
    }
    continue
  }
  incr clock_nets
  set net_name [plain [$net getName]]
  # The extraction writes no D_NET for a net without routed wires, such as a pad's
  # net to its bond pad.
  if { [dict exists $wire_capacitances $net_name] } {
    set wire_capacitance [dict get $wire_capacitances $net_name]
  } elseif { [$net getWire] eq "NULL" } {
    set wire_capacitance 0.0
    lappend unrouted_nets $net_name
  } else {
    fail "no wire capacitance for $net_name in $typical_spef"
  }
  set parts [dict create sink 0.0 " gated" 0.0 " ungated" 0.0 tree 0.0 dummy 0.0 other 0.0 board 0.0]
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver || ![$iterm isInputSignal] } {
      continue
    }
    set load_name [plain [[$iterm getInst] getName]]
    if { [dict exists $register_pins $iterm] } {
      set part sink
      set share [expr {[dict get $gated_registers [$iterm getInst]] ? " gated" : " ungated"}]
      dict set parts $share [expr {[dict get $parts $share] + [pin_capacitance $iterm]}]
    } elseif { [string match clkload* $load_name] } {
      set part dummy
    } elseif { [dict exists $component $load_name] } {
      set part tree
    } else {
      set part other
    }
    dict set parts $part [expr {[dict get $parts $part] + [pin_capacitance $iterm]}]
  }
  foreach bterm [$net getBTerms] {
    if { [dict exists $port_loads [$bterm getName]] } {
      dict set parts board [expr {[dict get $parts board] + [dict get $port_loads [$bterm getName]]}]
    }
  }
  dict set parts [expr {[leaf_net $net] ? "leaf_wire" : "upper_wire"}] $wire_capacitance
  set net_total [sum [dict values [dict filter $parts key {[a-z]*}]]]
  if { $net_total <= 0.0 } {
    fail "$net_name has no capacitance"
  }
  dict for {part capacitance} $parts {
    set split_capacitance($part) [expr {$split_capacitance($part) + $capacitance}]
    set split_power($part) [expr {$split_power($part) + $switching * $capacitance / $net_total}]
  }
}

# section 1
set signoff_names {clock clock_power_mw sequential sequential_power_mw combinational combinational_power_mw \
  macro macro_power_mw pad pad_power_mw}
out 1 "1. Power by sign-off's groups, typ_1p20V_25C, workload activity"
out 1 ""
out 1 "Pads (sg13g2_IOPad*) and SRAMs (RM_IHPSG13_*) are grouped by cell first, as sign-off"
out 1 "groups them, then clocks.log's clock and sequential lists, and the rest is combinational."
out 1 ""
out 1 [format "%-16s %9s %12s %13s %11s %9s %11s" group instances internal_mW switching_mW leakage_mW total_mW signoff_mW]
set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
foreach {group figure} $signoff_names {
  set value [signoff_figure $figure]
  out 1 [format "%-16s %9d %12.3f %13.3f %11.4f %9.3f %11s" $group [dict get $group_count $group] \
    [dict get $group_power $group internal] [dict get $group_power $group switching] \
    [dict get $group_power $group leakage] [dict get $group_power $group total] \
    [expr {$value eq "none" ? "none" : [format %.3f $value]}]]
  foreach part {internal switching leakage total} {
    dict set sums $part [expr {[dict get $sums $part] + [dict get $group_power $group $part]}]
  }
}
set signoff_total [signoff_figure power_mw]
out 1 [format "%-16s %9d %12.3f %13.3f %11.4f %9.3f %11s" total [dict size $instance_power] \
  [dict get $sums internal] [dict get $sums switching] [dict get $sums leakage] [dict get $sums total] \
  [expr {$signoff_total eq "none" ? "none" : [format %.3f $signoff_total]}]]
out 1 ""
out 1 [format "instances.tsv total %.4f mW, groups' sum %.4f mW, sign-off's power_mw %s" $tsv_total \
  [dict get $sums total] [expr {$signoff_total eq "none" ? "not given" : [format "%.4f mW" $signoff_total]}]]
if { abs($tsv_total - [dict get $sums total]) > 1e-6 } {
  fail "the groups sum to [dict get $sums total] mW, instances.tsv to $tsv_total mW"
}

# section 2
set kind_count [dict create]
set kind_masters [dict create]
set kind_power [dict create]
proc add_power { kind name } {
  lassign [dict get $::instance_power $name] internal switching leakage total
  dict incr ::kind_count $kind
  set master [string map {sg13g2_ {}} [dict get $::instance_master $name]]
  set count [expr {[dict exists $::kind_masters $kind $master] ? [dict get $::kind_masters $kind $master] + 1 : 1}]
  dict set ::kind_masters $kind $master $count
  foreach part {internal switching total} value [list $internal $switching $total] {
    set key "$kind $part"
    dict set ::kind_power $key [expr {([dict exists $::kind_power $key] ? [dict get $::kind_power $key] : 0.0) + $value}]
  }
}
foreach name $network {
  add_power [dict get $component $name] $name
  if { [dict exists $trunk_level $name] } {
    add_power [format "  trunk, level %2d" [dict get $trunk_level $name]] $name
  }
}
set kinds {"clock pads" "bypass muxes" "trunk buffers"}
foreach kind [lsort [dict keys $kind_count "  trunk, level*"]] {
  lappend kinds $kind
}
set builder_kinds [lsort [dict keys $kind_count "builder buffers below the trunk*"]]
if { ![llength $builder_kinds] } {
  set builder_kinds [list "builder buffers below the trunk"]
}
lappend kinds {*}$builder_kinds "leaf buffers" "dummy loads clkload*" "delay-balance chains clkbuf_skew_*" \
  "rx_clk balance clkbuf_balance_*" "cut-off leaf buffers clkbuf_cut_*" "clock gates" "other clock cells"

out 2 "2. The clock network by component, typ_1p20V_25C, workload activity"
out 2 ""
out 2 "Trunk buffers drive a net with the rule $clock_trunk_rule. Leaf buffers drive a clock pin"
out 2 "of a register, an SRAM or a gate. A level counts the buffers between the clock's root"
out 2 "and the instance, and the indented rows split the trunk buffers by level. Each"
out 2 "instance's switching power is that of its output net."
out 2 ""
out 2 [format "%-36s %6s %12s %13s %9s  %s" component count internal_mW switching_mW total_mW masters]
set network_total [dict create internal 0.0 switching 0.0 total 0.0]
foreach kind $kinds {
  if { ![dict exists $kind_count $kind] } {
    out 2 [format "%-36s %6d %12.3f %13.3f %9.3f  -" $kind 0 0.0 0.0 0.0]
    continue
  }
  set masters [join [lmap {master count} [lsort -stride 2 -index 0 [dict get $kind_masters $kind]] {format "%s %d" $master $count}] ", "]
  out 2 [format "%-36s %6d %12.3f %13.3f %9.3f  %s" $kind [dict get $kind_count $kind] \
    [dict get $kind_power "$kind internal"] [dict get $kind_power "$kind switching"] [dict get $kind_power "$kind total"] $masters]
  # An indented row splits the one above and is not summed again.
  if { [string index $kind 0] eq " " } {
    continue
  }
  foreach part {internal switching total} {
    dict set network_total $part [expr {[dict get $network_total $part] + [dict get $kind_power "$kind $part"]}]
  }
}
out 2 [format "%-36s %6d %12.3f %13.3f %9.3f" "clock network" [llength $network] [dict get $network_total internal] \
  [dict get $network_total switching] [dict get $network_total total]]
set pads_total [expr {[dict exists $kind_power "clock pads total"] ? [dict get $kind_power "clock pads total"] : 0.0}]
out 2 [format "clock network less its pads %.3f mW, sign-off's clock group %.3f mW" \
  [expr {[dict get $network_total total] - $pads_total}] [dict get $group_power clock total]]
out 2 ""

out 2 "Switching power of the $clock_nets clock nets by load, each driver's share in the ratio of"
out 2 "the typical SPEF's wire capacitance and the typical Liberty's pin capacitance"
out 2 ""
out 2 [format "%-40s %15s %13s %8s" load capacitance_pF switching_mW share]
# The indented rows split the row above and are not summed again.
set split_total [sum [lmap {part title} $split_parts {expr {[string index $part 0] eq " " ? 0.0 : $split_power($part)}}]]
set capacitance_total [sum [lmap {part title} $split_parts {expr {[string index $part 0] eq " " ? 0.0 : $split_capacitance($part)}}]]
foreach {part title} $split_parts {
  out 2 [format "%-40s %15.3f %13.3f %7.1f%%" $title $split_capacitance($part) $split_power($part) \
    [expr {100.0 * $split_power($part) / $split_total}]]
}
out 2 [format "%-40s %15.3f %13.3f %7.1f%%" total $capacitance_total $split_total 100.0]
if { [llength $unrouted_nets] } {
  out 2 "Without routed wires, and so without wire capacitance: [join $unrouted_nets {, }]"
}
if { abs($split_total - [dict get $network_total switching]) > 1e-6 } {
  fail "the switching split sums to $split_total mW, the clock network's switching to [dict get $network_total switching] mW"
}
out 2 ""

out 2 "Registers of the sequential group (SRAMs are macros); their internal power is mostly"
out 2 "their clock pins'"
out 2 ""
out 2 [format "%-36s %6s %12s %9s %14s" registers count internal_mW total_mW internal_uW_each]
set register_count [dict create]
set register_internal [dict create]
set register_total [dict create]
foreach {name group} $listed {
  if { $group ne "sequential" || ![dict exists $instance_power $name] } {
    continue
  }
  if { [string match RM_IHPSG13_* [dict get $instance_master $name]] } {
    continue
  }
  if { ![dict exists $register_kind $name] } {
    fail "clocks.log lists $name as sequential, which has no register clock pin in $database"
  }
  set kind [dict get $register_kind $name]
  lassign [dict get $instance_power $name] internal switching leakage total
  dict incr register_count $kind
  dict set register_internal $kind [expr {([dict exists $register_internal $kind] ? [dict get $register_internal $kind] : 0.0) + $internal}]
  dict set register_total $kind [expr {([dict exists $register_total $kind] ? [dict get $register_total $kind] : 0.0) + $total}]
}
foreach kind {"flops behind a clock gate" "flops without a clock gate" "latches"} {
  if { ![dict exists $register_count $kind] } {
    out 2 [format "%-36s %6d %12.3f %9.3f %14s" $kind 0 0.0 0.0 -]
    continue
  }
  out 2 [format "%-36s %6d %12.3f %9.3f %14.2f" $kind [dict get $register_count $kind] [dict get $register_internal $kind] \
    [dict get $register_total $kind] [expr {1e3 * [dict get $register_internal $kind] / [dict get $register_count $kind]}]]
}
out 2 [format "%-36s %6d %12.3f %9.3f" "sequential group" [sum [dict values $register_count]] \
  [sum [dict values $register_internal]] [sum [dict values $register_total]]]
if { abs([sum [dict values $register_total]] - [dict get $group_power sequential total]) > 1e-6 } {
  fail "the registers sum to [sum [dict values $register_total]] mW, the sequential group to [dict get $group_power sequential total] mW"
}
out 2 ""

set dummy "dummy loads clkload*"
set dummy_internal [expr {[dict exists $kind_power "$dummy internal"] ? [dict get $kind_power "$dummy internal"] : 0.0}]
set dummy_total [expr {[dict exists $kind_power "$dummy total"] ? [dict get $kind_power "$dummy total"] : 0.0}]
out 2 "Dummy loads: their own power and the switching of their input pins' capacitance"
out 2 ""
out 2 [format "%-36s %6s %12s %14s %17s %9s" loads count internal_mW own_total_mW pin_switching_mW total_mW]
out 2 [format "%-36s %6d %12.3f %14.3f %17.3f %9.3f" $dummy \
  [expr {[dict exists $kind_count $dummy] ? [dict get $kind_count $dummy] : 0}] $dummy_internal $dummy_total \
  $split_power(dummy) [expr {$dummy_total + $split_power(dummy)}]]

# report
foreach section {1 2 3 4 5} {
  if { ![info exists sections($section)] || $sections($section) eq "" } {
    fail "section $section is empty"
  }
}
set target [open $report_file w]
puts $target "Clock analysis of $database"
puts $target "sign-off run $signoff_dir"
puts $target ""
foreach section {1 2 3 4 5} {
  puts $target $sections($section)
}
puts $target [format "slow corner %d s, typical corner %d s" [expr {$slow_done - $start_time}] [expr {[clock seconds] - $slow_done}]]
puts $target "ANALYSIS DONE"
close $target
puts "report in $report_file"
puts "ANALYSIS DONE"
