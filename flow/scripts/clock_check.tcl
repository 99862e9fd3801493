# Clock insertion delay and skew, and the trunk's non-default rule, width and spacing, on a database with a built tree

source flow/scripts/platform.tcl
set start_time [clock seconds]
set failures 0
set judged_items 0

# items
# CLOCK_ITEMS limits the run to the items that it names, by whole name or by leading
# part (trunk, skew/clk_div8). Every item is judged when it is empty.
set wanted_items [expr {[info exists ::env(CLOCK_ITEMS)] ? $::env(CLOCK_ITEMS) : ""}]

proc wanted { item } {
  if { ![llength $::wanted_items] } {
    return 1
  }
  foreach name $::wanted_items {
    if { $item eq $name || [string match $name/* $item] || [string match $item/* $name] } {
      return 1
    }
  }
  return 0
}

proc result { item passed detail } {
  if { ![wanted $item] } {
    return
  }
  incr ::judged_items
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
source flow/scripts/extract.tcl
source flow/scripts/clock_arrival.tcl
set via_resistance [lef_via_resistance]

# constraints
source flow/scripts/wire_rc.tcl
read_sdc $::env(SDC_FILE)

# clock network
# Trunk and leaf nets as the clock stage classes them
source $::env(BLOCK_DIR)/clock.tcl
source flow/scripts/clock_nets.tcl
set clock_network [clock_network_nets]
set trunk_nets [dict get $clock_network trunk]
set leaf_nets [dict get $clock_network leaf]
set tree_buffers [dict get $clock_network buffers]
set clock_mux_inputs [dict get $clock_network mux_inputs]
puts "clock network: [llength $trunk_nets] root and trunk nets, [llength $leaf_nets] leaf nets, $tree_buffers buffers"
if { $tree_buffers == 0 } {
  puts "CLOCK FAIL: no clock tree is built in $database"
  exit 1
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
set search_distance [ord::microns_to_dbu 1.0]
set segment_count 0

proc pin_distance { net x0 y0 x1 y1 } {
  set nearest inf
  foreach box $::net_pins($net) {
    lassign $box pin_x0 pin_y0 pin_x1 pin_y1
    set dx [expr {max(0, $pin_x0 - $x1, $x0 - $pin_x1)}]
    set dy [expr {max(0, $pin_y0 - $y1, $y0 - $pin_y1)}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  return $nearest
}

if { !$routed } {
  result trunk/wires 0 "no routed database, so the trunk's wire widths are not judged"
} else {
  set unrouted {}
  set narrow {}
  set tapers 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $trunk_nets {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      lappend unrouted [$net getName]
      continue
    }
    set net_pins($net) {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend net_pins($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set distance_to_pin [pin_distance $net {*}$box]
        set near_pin [expr {$distance_to_pin <= $taper_distance}]
        set id [incr segment_count]
        set segment_net($id) $net
        set segment_layer($id) $layer
        set segment_box($id) $box
        set segment_pin_zone($id) [expr {$distance_to_pin <= $taper_distance + $search_distance}]
        if { $side >= 2 * [$layer getWidth] } {
          continue
        }
        if { $near_pin } {
          incr tapers
        } else {
          lappend narrow [format "%s %s %.3f um at %.2f %.2f" [$net getName] [$layer getName] \
            [ord::dbu_to_microns $side] [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]]]
        }
      }
    }
  }
  result trunk/routed [expr {![llength $unrouted]}] "[expr {[llength $trunk_nets] - [llength $unrouted]}] of [llength $trunk_nets] trunk nets routed"
  result trunk/wires [expr {$segment_count > 0 && ![llength $narrow]}] \
    "[llength $narrow] of $segment_count trunk wire segments narrower than twice the minimum width away from pins ($tapers tapers within [ord::dbu_to_microns $taper_distance] um of a pin)[expr {[llength $narrow] ? ": [lrange $narrow 0 4]" : ""}]"
}

# trunk spacing
# Each judged trunk segment is measured to the nearest shape of any other net, or of no
# net, on its own layer: wires and vias, special wires, cell and port pins, and cell
# and block obstructions. Segments are put in bins of 5 um, and every other shape looks
# only into the bins that lie within the search distance of it. A neighbour within the
# taper distance of one of the trunk net's pins is counted apart, like a narrow taper,
# because the router gives up the rule's spacing where it reaches a pin.
set bin_size [ord::microns_to_dbu 5.0]
set dbu_per_micron [expr {double([$tech getDbUnitsPerMicron])}]

proc bin_range { low high } {
  return [list [expr {($low - $::search_distance) / $::bin_size}] [expr {($high + $::search_distance) / $::bin_size}]]
}

proc measure_neighbour { layer owner kind x0 y0 x1 y1 } {
  global segment_bins segment_net segment_box segment_pin_zone nearest nearest_shape pin_nearest
  if { ![info exists ::spacing_layer($layer)] } {
    return
  }
  lassign [bin_range $x0 $x1] bin_x0 bin_x1
  lassign [bin_range $y0 $y1] bin_y0 bin_y1
  for {set bin_x $bin_x0} {$bin_x <= $bin_x1} {incr bin_x} {
    for {set bin_y $bin_y0} {$bin_y <= $bin_y1} {incr bin_y} {
      if { ![info exists segment_bins($layer,$bin_x,$bin_y)] } {
        continue
      }
      foreach id $segment_bins($layer,$bin_x,$bin_y) {
        if { $segment_net($id) eq $owner } {
          continue
        }
        lassign $segment_box($id) segment_x0 segment_y0 segment_x1 segment_y1
        set dx [expr {max(0, $x0 - $segment_x1, $segment_x0 - $x1)}]
        set dy [expr {max(0, $y0 - $segment_y1, $segment_y0 - $y1)}]
        set distance [expr {hypot($dx, $dy)}]
        if { $segment_pin_zone($id) && [pin_distance $segment_net($id) $x0 $y0 $x1 $y1] <= $::taper_distance } {
          set pin_nearest($id) [expr {min($pin_nearest($id), $distance)}]
        } elseif { $distance < $nearest($id) } {
          set nearest($id) $distance
          set nearest_shape($id) [list $kind $owner $x0 $y0 $x1 $y1]
        }
      }
    }
  }
}

# A via's boxes are given from its origin.
proc measure_via { via owner kind x y } {
  if { ![info exists ::via_boxes($via)] } {
    set boxes {}
    foreach box [$via getBoxes] {
      if { [[$box getTechLayer] getType] eq "ROUTING" } {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::via_boxes($via) $boxes
  }
  foreach box $::via_boxes($via) {
    lassign $box layer x0 y0 x1 y1
    measure_neighbour $layer $owner $kind [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

# The orientation's matrix turns master coordinates, and the instance's box places them.
set orientation_matrices {
  R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
  MY {-1 0 0 1} MX {1 0 0 -1} MXR90 {0 1 1 0} MYR90 {0 -1 -1 0}
}

proc measure_obstructions { inst } {
  set master [$inst getMaster]
  lassign [dict get $::orientation_matrices [$inst getOrient]] xx xy yx yy
  set width [$master getWidth]
  set height [$master getHeight]
  set offset_x [expr {min(0, $xx * $width) + min(0, $xy * $height)}]
  set offset_y [expr {min(0, $yx * $width) + min(0, $yy * $height)}]
  set inst_box [$inst getBBox]
  set origin_x [expr {[$inst_box xMin] - $offset_x}]
  set origin_y [expr {[$inst_box yMin] - $offset_y}]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer eq "NULL" || ![info exists ::spacing_layer($layer)] } {
      continue
    }
    set xs [list [expr {$xx * [$box xMin] + $xy * [$box yMin]}] [expr {$xx * [$box xMax] + $xy * [$box yMax]}]]
    set ys [list [expr {$yx * [$box xMin] + $yy * [$box yMin]}] [expr {$yx * [$box xMax] + $yy * [$box yMax]}]]
    measure_neighbour $layer $inst obstruction \
      [expr {$origin_x + [tcl::mathfunc::min {*}$xs]}] [expr {$origin_y + [tcl::mathfunc::min {*}$ys]}] \
      [expr {$origin_x + [tcl::mathfunc::max {*}$xs]}] [expr {$origin_y + [tcl::mathfunc::max {*}$ys]}]
  }
}

if { [wanted trunk/spacing] && $routed } {
  set spacing_start [clock milliseconds]
  for {set id 1} {$id <= $segment_count} {incr id} {
    set layer $segment_layer($id)
    set spacing_layer($layer) 1
    set nearest($id) inf
    set pin_nearest($id) inf
    lassign $segment_box($id) x0 y0 x1 y1
    lassign [bin_range $x0 $x1] bin_x0 bin_x1
    lassign [bin_range $y0 $y1] bin_y0 bin_y1
    for {set bin_x $bin_x0} {$bin_x <= $bin_x1} {incr bin_x} {
      for {set bin_y $bin_y0} {$bin_y <= $bin_y1} {incr bin_y} {
        lappend segment_bins($layer,$bin_x,$bin_y) $id
        set occupied($bin_x,$bin_y) 1
      }
    }
  }

  # wires and vias of every net
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set point [odb::dbWirePathShape_point_get $path_shape]
          measure_via $via $net via [$point getX] [$point getY]
        } else {
          measure_neighbour [$shape getTechLayer] $net wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }

  # special wires
  foreach net [$block getNets] {
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via eq "NULL" } {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          measure_via $via $net "special via" $x $y
        } else {
          measure_neighbour [$box getTechLayer] $net "special wire" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # cell pins and obstructions near the trunk
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lassign [bin_range [$box xMin] [$box xMax]] bin_x0 bin_x1
    lassign [bin_range [$box yMin] [$box yMax]] bin_y0 bin_y1
    set near 0
    for {set bin_x $bin_x0} {$bin_x <= $bin_x1 && !$near} {incr bin_x} {
      for {set bin_y $bin_y0} {$bin_y <= $bin_y1} {incr bin_y} {
        if { [info exists occupied($bin_x,$bin_y)] } {
          set near 1
          break
        }
      }
    }
    if { !$near } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set owner [$iterm getNet]
      if { $owner eq "NULL" } {
        set owner $inst
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        measure_neighbour $layer $owner pin [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
    measure_obstructions $inst
  }

  # port pins and block obstructions
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        measure_neighbour [$box getTechLayer] [$bterm getNet] pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    measure_neighbour [$box getTechLayer] $block obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # spacing by layer
  set close {}
  set close_near_pin 0
  set layer_names {}
  for {set id 1} {$id <= $segment_count} {incr id} {
    set layer $segment_layer($id)
    set name [$layer getName]
    set required [expr {2 * [$layer getSpacing]}]
    if { ![dict exists $layer_names $name] } {
      dict set layer_names $name 1
      set layer_segments($name) 0
      set layer_worst($name) inf
      set layer_close($name) 0
      set layer_near_pin($name) 0
      set layer_required($name) $required
    }
    incr layer_segments($name)
    if { $pin_nearest($id) < $required } {
      incr layer_near_pin($name)
      incr close_near_pin
    }
    set layer_worst($name) [expr {min($layer_worst($name), $nearest($id))}]
    if { $nearest($id) < $required } {
      incr layer_close($name)
      lassign $segment_box($id) x0 y0 x1 y1
      lassign $nearest_shape($id) kind owner shape_x0 shape_y0 shape_x1 shape_y1
      set x [expr {min(max(($shape_x0 + $shape_x1) / 2, $x0), $x1) / $dbu_per_micron}]
      set y [expr {min(max(($shape_y0 + $shape_y1) / 2, $y0), $y1) / $dbu_per_micron}]
      set owner_name [expr {[string match *dbNet $owner] || [string match *dbInst $owner] ? [$owner getName] : "block"}]
      lappend close [list $nearest($id) [format "%s %s %.3f um at %.2f %.2f from a %s of %s" \
        [$segment_net($id) getName] $name [expr {$nearest($id) / $dbu_per_micron}] $x $y $kind $owner_name]]
    }
  }
  puts [format "%-9s %9s %11s %10s %8s %8s" layer segments required_um worst_um failing at_pins]
  foreach name [lsort [dict keys $layer_names]] {
    if { $layer_worst($name) > $search_distance } {
      set worst "over [ord::dbu_to_microns $search_distance]"
    } else {
      set worst [format "%.3f" [expr {$layer_worst($name) / $dbu_per_micron}]]
    }
    puts [format "%-9s %9d %11.3f %10s %8d %8d" $name $layer_segments($name) \
      [expr {$layer_required($name) / $dbu_per_micron}] $worst $layer_close($name) $layer_near_pin($name)]
  }
  set close [lmap entry [lsort -real -index 0 $close] {lindex $entry 1}]
  foreach line $close {
    puts "  spacing failure: $line"
  }
  result trunk/spacing [expr {$segment_count > 0 && ![llength $close]}] \
    "[llength $close] of $segment_count trunk wire segments closer than twice the minimum spacing to another net's shape ($close_near_pin closer only at pin access, to shapes within [ord::dbu_to_microns $taper_distance] um of a pin of their net), measured in [expr {([clock milliseconds] - $spacing_start) / 1000}] s[expr {[llength $close] ? ": [join [lrange $close 0 2] {, }]" : ""}]"
} else {
  result trunk/spacing 0 "no routed database, so the trunk's spacing is not judged"
}

# slow corner, propagated
# The extraction splits the wires at their junctions, so it comes after the trunk's
# segments are counted.
set timed [expr {[wanted insertion] || [wanted skew]}]
if { $timed } {
  set_propagated_clock [all_clocks]
  if { $routed } {
    # Extracted as sign-off extracts at the slow corner (extract.tcl) and read back
    # through SPEF: extract_parasitics alone leaves the timer without the wires, so
    # every clock net counted only its pins' load and R22's clk read 0.958 ns of skew
    # where its SPEF gives 1.469 ns.
    dict for {layer ohms} $via_resistance {
      [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    adjust_rc -gndc_factor 1.12 -cc_factor 1.12
    file mkdir $::env(RESULT_DIR)
    write_spef $::env(RESULT_DIR)/clock_check_slow.spef
    read_spef $::env(RESULT_DIR)/clock_check_slow.spef
  } else {
    estimate_parasitics -placement
  }
}

# The skew target at the slow corner comes from the hold margin of the shortest
# register-to-register path, which every clock's flops share.
set skew_target 0.40

# insertion delay
set delays [dict create]
set unmatched 0
if { $timed } {
  foreach clock [all_clocks] {
    lassign [clock_delays $clock] entries missing
    incr unmatched $missing
    if { [llength $entries] } {
      dict set delays [get_name $clock] $entries
    }
  }
}
result insertion/traced [expr {!$unmatched}] "$unmatched register clock pins without a path from their clock's edge"

if { $timed } {
  puts [format "%-9s %9s %9s %9s %9s %9s %9s" clock registers min_ns mean_ns max_ns skew_ns target_ns]
}
foreach name [lsort -unique [concat {clk rx_clk clk_div8} [dict keys $delays]]] {
  if { ![dict exists $delays $name] } {
    result insertion/$name 0 "no register clock pin reached by $name"
    result skew/$name 0 "no register clock pin reached by $name"
    continue
  }
  set values [lsort -real [lmap entry [dict get $delays $name] {lindex $entry 1}]]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-9s %9d %9.3f %9.3f %9.3f %9.3f %9.2f" $name [llength $values] $low $mean $high [expr {$high - $low}] $skew_target]
  result insertion/$name [expr {$low > 0.0 && $high < [get_property [get_clocks $name] period]}] \
    [format "%.3f to %.3f ns over %d registers, within one period" $low $high [llength $values]]
  result skew/$name [expr {$high - $low <= $skew_target}] \
    [format "%.3f ns from %.3f to %.3f ns over %d registers, target %.2f ns" [expr {$high - $low}] $low $high [llength $values] $skew_target]
}

# clk's latest register and its depth
# The depth counts the cells from the clk pad to each register clock pin, the clock
# gates and the delay-balance chains among them. A register that clk reaches only in
# test mode is counted through its bypass mux's clk input, so the buffers ahead of
# the mux count too.
if { [dict exists $delays clk] } {
  set values [lsort -real [lmap entry [dict get $delays clk] {lindex $entry 1}]]
  result latest/clk [expr {[lindex $values end] <= $clock_latest_goal}] \
    [format "%.3f ns, goal %.2f ns" [lindex $values end] $clock_latest_goal]
}
proc level_rise { pin } {
  get_property $pin arrival_max_rise
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    return 0.0
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc level_kind { inst } {
  set master [[$inst getMaster] getName]
  if { $master in $::clock_gate_cells } {
    return [expr {[string match clkgate_clone_* [$inst getName]] ? "clone" : "gate"}]
  }
  foreach {pattern kind} {clkbuf_root root clkbuf_trunk_* trunk clkbuf_head_* head clkbuf_group_* group
                          clkbuf_leaf_* leaf clkbuf_skew_* balance clkbuf_cut_* cut} {
    if { [string match $pattern [$inst getName]] } {
      return "$kind [string map {sg13g2_ {}} $master]"
    }
  }
  return "other [string map {sg13g2_ {}} $master]"
}

if { [wanted levels] } {
  set pad_inst [$block findInst $clock_structure_pad]
  set clk_pins [dict create]
  set clk_paths {}
  if { $timed } {
    foreach pin [all_registers -rise_clock clk -clock_pins] {
      dict set clk_pins $pin 1
    }
  }
  set depths [dict create]
  set deepest {}
  set broken {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set cells 0
    set path {}
    set net [$iterm getNet]
    set reached 0
    while { $net ne "NULL" && $cells < 100 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { $inst eq $pad_inst } {
        set reached 1
        break
      }
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_mux2* $master] } {
        set input [$inst findITerm A1]
      } elseif { $master in $clock_gate_cells } {
        set input [$inst findITerm CLK]
      } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
        set input [$inst findITerm A]
      } else {
        break
      }
      incr cells
      lappend path [[$input getMTerm] getName] $inst
      set net [$input getNet]
    }
    if { !$reached } {
      lappend broken [get_full_name $pin]
      continue
    }
    dict incr depths $cells
    if { $deepest eq {} || $cells > [lindex $deepest 0] } {
      set deepest [list $cells [get_full_name $pin]]
    }
    if { $timed && [dict exists $clk_pins $pin] && ![string match *mux2* [lmap {name inst} $path {[$inst getMaster] getName}]] } {
      lappend clk_paths [lreverse $path]
    }
  }
  puts [format "%-9s %9s" cells registers]
  foreach cells [lsort -integer [dict keys $depths]] {
    puts [format "%-9d %9d" $cells [dict get $depths $cells]]
  }

  # delay by cell from the pad, over clk's rising-edge registers
  # Each cell's delay runs from its clock input to its output, and the wire before it
  # from the previous cell's output. Registers behind a bypass mux are left out, since
  # clk reaches them only in test mode.
  if { $timed } {
    set stage_cells [dict create]
    set stage_delays [dict create]
    set stage_wires [dict create]
    set stage_kinds [dict create]
    foreach path $clk_paths {
      set previous [level_rise [get_pins $clock_structure_pad/p2c]]
      set index 0
      foreach {inst input} $path {
        incr index
        set name [$inst getName]
        set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]
        set arrival_in [level_rise [get_pins [string map {[ \[ ] \]} $name]/$input]]
        set arrival_out [level_rise [get_pins [string map {[ \[ ] \]} $name]/$output]]
        if { ![dict exists $stage_cells $index $name] } {
          dict set stage_cells $index $name 1
          dict lappend stage_delays $index [expr {$arrival_out - $arrival_in}]
          dict lappend stage_wires $index [expr {$arrival_in - $previous}]
          dict set stage_kinds $index [level_kind $inst] 1
        }
        set previous $arrival_out
      }
    }
    puts [format "%-5s %6s %9s %9s %9s %9s  %s" cell count cell_mean cell_max wire_mean wire_max kinds]
    foreach index [lsort -integer [dict keys $stage_cells]] {
      set cell_values [dict get $stage_delays $index]
      set wire_values [dict get $stage_wires $index]
      puts [format "%-5d %6d %9.3f %9.3f %9.3f %9.3f  %s" $index [llength $cell_values] \
        [expr {[tcl::mathop::+ {*}$cell_values] / [llength $cell_values]}] [tcl::mathfunc::max {*}$cell_values] \
        [expr {[tcl::mathop::+ {*}$wire_values] / [llength $wire_values]}] [tcl::mathfunc::max {*}$wire_values] \
        [join [dict keys [dict get $stage_kinds $index]] {, }]]
    }
  }
  # Registers of another clock with no path to the clk pad, such as the divider's own
  # register, are listed and not judged.
  puts "[llength $broken] register clock pins without a path of buffers, gates and bypass muxes to the clk pad[expr {[llength $broken] ? ", [lrange $broken 0 4]" : ""}]"
  result levels/clk [expr {$deepest ne {} && [lindex $deepest 0] <= $clock_level_goal}] \
    [expr {$deepest eq {} ? "no register reaches the clk pad" : "[lindex $deepest 0] cells from the clk pad to [lindex $deepest 1], goal $clock_level_goal"}]
}

# early and late sinks of clk
# Each register of clk is put in one group: an SRAM, a lock-up latch, a register behind
# a clock gate, or a plain register leaf. The clk inputs of the bypass muxes are sinks
# of the same tree, but they clock registers only in test mode, so they are listed and
# not counted in the skew. The early and late ends are the sinks outside a window of
# the target's width centred on the median. Note that a lock-up latch opens on the
# falling edge, which leaves the clk pad 0.58 ns after the rising one at the slow
# corner (R12), so the latches stand late by about that much.
proc behind_gate { net } {
  if { [dict exists $::gated $net] } {
    return [dict get $::gated $net]
  }
  set behind 0
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    set master [[$driver getInst] getMaster]
    if { [string match sg13g2_*lgcp* [$master getName]] } {
      set behind 1
    } elseif { [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]] } {
      set input [[$driver getInst] findITerm A]
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        set behind [behind_gate [$input getNet]]
      }
    }
  }
  dict set ::gated $net $behind
  return $behind
}

if { $timed && [wanted skew/clk] && [dict exists $delays clk] } {
  set gated [dict create]

  set groups {SRAM "SRAM clock pins" latch "lock-up latches" gated "registers behind clock gates" \
    plain "plain register leaves" mux "bypass mux clk inputs"}
  set members [dict create]
  foreach entry [dict get $delays clk] {
    lassign $entry pin delay
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      set group SRAM
    } elseif { [string match sg13g2_dl\[lh\]* [$master getName]] } {
      set group latch
    } elseif { [behind_gate [$iterm getNet]] } {
      set group gated
    } else {
      set group plain
    }
    dict lappend members $group [list [get_full_name $pin] $delay]
  }
  set clk_clock [get_clocks clk]
  foreach iterm $clock_mux_inputs {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { [lsearch -exact [get_property $pin clocks] $clk_clock] < 0 } {
      continue
    }
    set delay [clock_arrival $pin $clk_clock 0]
    if { $delay ne {} } {
      dict lappend members mux [list [get_full_name $pin] $delay]
    }
  }

  set values [lsort -real [lmap entry [dict get $delays clk] {lindex $entry 1}]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set half_target [expr {$skew_target / 2.0}]
  set early_bound [expr {$median - $half_target}]
  set late_bound [expr {$median + $half_target}]
  puts [format "clk sinks by group, early before %.3f ns and late after %.3f ns (median %.3f ns)" \
    $early_bound $late_bound $median]
  puts [format "%-30s %6s %8s %8s %8s %6s %6s" group sinks min_ns mean_ns max_ns early late]
  set extremes {}
  foreach {group title} $groups {
    if { ![dict exists $members $group] } {
      puts [format "%-30s %6d" $title 0]
      continue
    }
    set entries [dict get $members $group]
    set times [lmap entry $entries {lindex $entry 1}]
    set early 0
    set late 0
    foreach time $times {
      if { $time < $early_bound } {
        incr early
      } elseif { $time > $late_bound } {
        incr late
      }
    }
    puts [format "%-30s %6d %8.3f %8.3f %8.3f %6d %6d" $title [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times] $early $late]
    if { $group ne "mux" } {
      foreach entry $entries {
        lappend extremes [list {*}$entry $group]
      }
    }
  }
  if { [dict exists $members mux] } {
    foreach entry [lsort -real -index 1 [dict get $members mux]] {
      lassign $entry name delay
      puts [format "  %-8s %8.3f ns  %-6s %s" bypass $delay mux $name]
    }
  }
  set extremes [lsort -real -index 1 $extremes]
  foreach {title chosen} [list earliest [lrange $extremes 0 4] latest [lreverse [lrange $extremes end-4 end]]] {
    foreach entry $chosen {
      lassign $entry name delay group
      puts [format "  %-8s %8.3f ns  %-6s %s" $title $delay $group $name]
    }
  }
}

puts "clock check took [expr {[clock seconds] - $start_time}] s"
if { !$judged_items } {
  puts "CLOCK FAIL: no item matches '$wanted_items'"
  exit 1
}
if { $failures } {
  puts "CLOCK FAIL: $failures items failed"
  exit 1
}
puts "CLOCK PASS"
