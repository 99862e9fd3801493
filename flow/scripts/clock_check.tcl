# Clock insertion delay, skew and the trunk's non-default rule, on a database with a built tree

source flow/scripts/platform.tcl
set failures 0

proc result { item passed detail } {
  puts "[expr {$passed ? {PASS} : {FAIL}}] $item: $detail"
  if { !$passed } {
    incr ::failures
  }
}

# database
# The routed database is judged when it exists, else the tree's own.
set database {}
foreach stage {6_final 5_1_cts} {
  if { [file exists $::env(CLOCK_DB_DIR)/$stage.odb] } {
    set database $::env(CLOCK_DB_DIR)/$stage.odb
    break
  }
}
if { $database eq {} } {
  puts "CLOCK FAIL: no clock tree database, neither 6_final.odb nor 5_1_cts.odb in $::env(CLOCK_DB_DIR)"
  exit 1
}
set routed [string match *6_final.odb $database]
puts "database $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# slow corner, propagated
source flow/scripts/wire_rc.tcl
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if { $routed } {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# clock network
# From each clock's source, the network runs through buffers, inverters, muxes, pads
# and clock gates. It ends at registers and SRAMs, whose clock pins are its sinks. The
# tree builder inserts only buffers, while the inverters come from the RTL.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
}
set registers [dict create]
foreach inst [get_cells [all_registers]] {
  dict set registers [sta::sta_to_db_inst $inst] 1
}

set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_property $source is_port] } {
      lappend pending [[$block findBTerm [get_full_name $source]] getNet]
    } else {
      lappend pending [[sta::sta_to_db_pin $source] getNet]
    }
  }
}

set visited [dict create]
set leaf_nets {}
set trunk_nets {}
set tree_buffers 0
while { [llength $pending] } {
  set pending [lassign $pending net]
  if { $net eq "NULL" || [dict exists $visited $net] } {
    continue
  }
  dict set visited $net 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [dict exists $register_pins $iterm] || [$master isBlock] } {
      set leaf 1
      continue
    }
    if { [dict exists $registers $inst] } {
      continue
    }
    if { [string match sg13g2_*lgcp* [$master getName]] } {
      set leaf 1
    } elseif { [string match sg13g2_buf_* [$master getName]] } {
      incr tree_buffers
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] } {
        lappend pending [$output getNet]
      }
    }
  }
  # The pads' outer nets lie outside the core.
  if { [llength [$net getBTerms]] } {
    continue
  }
  if { $leaf } {
    lappend leaf_nets $net
  } else {
    lappend trunk_nets $net
  }
}
puts "clock network: [llength $trunk_nets] root and trunk nets, [llength $leaf_nets] leaf nets, $tree_buffers buffers"
if { $tree_buffers == 0 } {
  puts "CLOCK FAIL: no clock tree is built in $database"
  exit 1
}

# insertion delay and skew
# A register counts for the clocks that reach it under the mode's case analysis, and
# the SRAMs count as registers. Its delay is that of the transition at its clock pin
# that comes from its own edge of the clock, from the time of that edge, so a
# generated clock's delay runs from its master's pad.
set delays [dict create]
set unmatched 0
foreach clock [all_clocks] {
  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise_time fall_time
  set sources [get_full_name [get_property $clock sources]]
  set falling [dict create]
  foreach pin [all_registers -fall_clock [get_name $clock] -clock_pins] {
    dict set falling $pin 1
  }
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    if { [lsearch -exact [get_property $pin clocks] $clock] < 0 } {
      continue
    }
    set falls [dict exists $falling $pin]
    get_property $pin arrival_max_rise
    set delay {}
    foreach transition {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
      if { $path eq "NULL" } {
        continue
      }
      set start [$path start_path]
      if { [get_full_name [$start pin]] in $sources && [$start edge] eq ($falls ? "v" : "^") } {
        set delay [expr {[sta::time_sta_ui [$path arrival]] - ($falls ? $fall_time : $rise_time)}]
      }
    }
    if { $delay eq {} } {
      incr unmatched
    } else {
      dict lappend delays [get_name $clock] $delay
    }
  }
}
result insertion/traced [expr {!$unmatched}] "$unmatched register clock pins without a path from their clock's edge"

puts [format "%-9s %9s %9s %9s %9s %9s" clock registers min_ns mean_ns max_ns skew_ns]
foreach name {clk rx_clk clk_div8} {
  if { ![dict exists $delays $name] } {
    result insertion/$name 0 "no register clock pin reached by $name"
    continue
  }
  set values [lsort -real [dict get $delays $name]]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-9s %9d %9.3f %9.3f %9.3f %9.3f" $name [llength $values] $low $mean $high [expr {$high - $low}]]
  result insertion/$name [expr {$low > 0.0 && $high < [get_property [get_clocks $name] period]}] \
    [format "%.3f to %.3f ns over %d registers, within one period" $low $high [llength $values]]
}

# trunk rule
# Twice the minimum width and spacing on every signal layer.
set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set trunk_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level } {
    lappend trunk_layers $layer
  }
}
set without_rule {}
set rules [dict create]
foreach net $trunk_nets {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" } {
    lappend without_rule [$net getName]
  } else {
    dict set rules $rule 1
  }
}
result trunk/rule [expr {![llength $without_rule]}] \
  "[expr {[llength $trunk_nets] - [llength $without_rule]}] of [llength $trunk_nets] trunk nets carry a non-default rule[expr {[llength $without_rule] ? ", not [lrange $without_rule 0 4]" : ""}]"

foreach rule [dict keys $rules] {
  set wrong {}
  foreach layer $trunk_layers {
    set layer_rule [$rule getLayerRule $layer]
    set width [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getWidth]}]
    set spacing [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}]
    if { $width < 2 * [$layer getWidth] || $spacing < 2 * [$layer getSpacing] } {
      lappend wrong [format "%s %.3f/%.3f um" [$layer getName] [ord::dbu_to_microns $width] [ord::dbu_to_microns $spacing]]
    }
  }
  result trunk/rule/[$rule getName] [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "width/spacing below twice the minimum: $wrong" : "twice the minimum width and spacing on [llength $trunk_layers] layers"}]
}

# trunk wires
# A shape shorter than twice its narrow side is a via pad, a patch or a wire end, and
# is not judged. The router narrows a rule's wire to the default width where it
# reaches a cell's pin: a narrow shape within the taper distance of one of its net's
# pins is a taper, and is counted apart. In R4's layout all 2,132 narrow trunk shapes
# lay within 5 um of a pin of their net, 1,924 of them touching it.
set taper_distance [ord::microns_to_dbu 5.0]
if { !$routed } {
  result trunk/wires 0 "no routed database, so the trunk's wire widths are not judged"
} else {
  set unrouted {}
  set narrow {}
  set tapers 0
  set judged 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $trunk_nets {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      lappend unrouted [$net getName]
      continue
    }
    set pin_boxes {}
    foreach iterm [$net getITerms] {
      lappend pin_boxes [$iterm getBBox]
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          continue
        }
        set layer [$shape getTechLayer]
        set side [expr {min([$shape getDX], [$shape getDY])}]
        if { max([$shape getDX], [$shape getDY]) < 2 * $side } {
          continue
        }
        incr judged
        if { $side >= 2 * [$layer getWidth] } {
          continue
        }
        set taper 0
        foreach box $pin_boxes {
          set dx [expr {max(0, [$box xMin] - [$shape xMax], [$shape xMin] - [$box xMax])}]
          set dy [expr {max(0, [$box yMin] - [$shape yMax], [$shape yMin] - [$box yMax])}]
          if { hypot($dx, $dy) <= $taper_distance } {
            set taper 1
            break
          }
        }
        if { $taper } {
          incr tapers
        } else {
          lappend narrow [format "%s %s %.3f um at %.2f %.2f" [$net getName] [$layer getName] \
            [ord::dbu_to_microns $side] [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]]]
        }
      }
    }
  }
  result trunk/routed [expr {![llength $unrouted]}] "[expr {[llength $trunk_nets] - [llength $unrouted]}] of [llength $trunk_nets] trunk nets routed"
  result trunk/wires [expr {$judged > 0 && ![llength $narrow]}] \
    "[llength $narrow] of $judged trunk wire segments narrower than twice the minimum width away from pins ($tapers tapers within [ord::dbu_to_microns $taper_distance] um of a pin)[expr {[llength $narrow] ? ": [lrange $narrow 0 4]" : ""}]"
}

if { $failures } {
  puts "CLOCK FAIL: $failures items failed"
  exit 1
}
puts "CLOCK PASS"
