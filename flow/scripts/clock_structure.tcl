# clk's tree built by structure
#
# Every register of clk sits the same number of cells below the pad: a trunk of
# buffers, one group driver, one leaf buffer. A group driver is a clock gate, a clone
# of one, or for registers without a gate a buffer of about a gate's drive. Each level
# is cut from the level below by halving the points along their longer side, so the
# tree balances by its structure and the delay-balance step only trims what the wires
# leave. The settings and their reasons are in the block's clock.tcl.

proc structure_items_box { items } {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc structure_half_perimeter { items } {
  lassign [structure_items_box $items] x0 y0 x1 y1
  return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

proc structure_centroid { items } {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# points halved along the longer side, sizes in proportion to the parts on each side
proc structure_split { items parts } {
  if { $parts <= 1 || [llength $items] <= 1 } {
    return [list $items]
  }
  lassign [structure_items_box $items] x0 y0 x1 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set left_parts [expr {$parts / 2}]
  set count [expr {int(round([llength $items] * double($left_parts) / $parts))}]
  set count [expr {max(1, min([llength $items] - 1, $count))}]
  return [concat \
    [structure_split [lrange $sorted 0 [expr {$count - 1}]] $left_parts] \
    [structure_split [lrange $sorted $count end] [expr {$parts - $left_parts}]]]
}

# parts of at most size points, each within diameter (half perimeter, um) and, driven
# from its centre, within load (fF). With cuts set, the points that an SRAM cuts off
# from the part's centre form parts of their own. An SRAM's clock pin lies inside the
# SRAM, so each point is taken outside its halo first, on the side that its pin faces.
proc structure_clusters { items size diameter load {cuts 0} } {
  set clusters {}
  foreach part [structure_split $items [expr {int(ceil([llength $items] / double($size)))}]] {
    lassign [structure_centroid $part] x y
    set far {}
    if { $cuts && [llength $part] > 1 } {
      lassign [structure_free_point $x $y] free_x free_y
      set near {}
      foreach item $part {
        lassign [structure_free_point [lindex $item 0] [lindex $item 1]] item_x item_y
        if { [structure_cut $free_x $free_y $item_x $item_y] } {
          lappend far $item
        } else {
          lappend near $item
        }
      }
    }
    if { [llength $far] > 0 && [llength $far] < [llength $part] } {
      lappend clusters {*}[structure_clusters $near $size $diameter $load $cuts]
      lappend clusters {*}[structure_clusters $far $size $diameter $load $cuts]
    } elseif { [llength $part] > 1 && ([structure_half_perimeter $part] > $diameter || [structure_load $x $y $part] > $load) } {
      foreach half [structure_split $part 2] {
        lappend clusters {*}[structure_clusters $half $size $diameter $load $cuts]
      }
    } else {
      lappend clusters $part
    }
  }
  return $clusters
}

# An SRAM cuts two points apart when it spans their whole width and lies between them
# in height, or the other way round, so that a wire between them must go round it.
proc structure_cut { x1 y1 x2 y2 } {
  set xlo [expr {min($x1, $x2)}]
  set xhi [expr {max($x1, $x2)}]
  set ylo [expr {min($y1, $y2)}]
  set yhi [expr {max($y1, $y2)}]
  foreach box $::structure_macro_boxes {
    lassign $box bxlo bylo bxhi byhi
    if { ($bxlo <= $xlo && $bxhi >= $xhi && $bylo > $ylo && $byhi < $yhi)
         || ($bylo <= $ylo && $byhi >= $yhi && $bxlo > $xlo && $bxhi < $xhi) } {
      return 1
    }
  }
  return 0
}

# A point inside an SRAM's halo moves to the nearest point outside it, within the core.
proc structure_free_point { x y } {
  set halo $::clock_structure_macro_halo
  foreach box $::structure_macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $halo}]
    set y0 [expr {$y0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    set y1 [expr {$y1 + $halo}]
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      set inside [lmap move $moves {
        lassign $move distance move_x move_y
        if { $move_x < $::structure_core_x0 || $move_x > $::structure_core_x1
             || $move_y < $::structure_core_y0 || $move_y > $::structure_core_y1 } {
          continue
        }
        set move
      }]
      lassign [lindex [lsort -real -index 0 $inside] 0] distance x y
    }
  }
  return [list $x $y]
}

# load of a net to be: its pins and a wire of the star to the driver, shortened to a
# Steiner tree's length by clock_structure_steiner
proc structure_load { driver_x driver_y items } {
  set wire 0.0
  set pins 0.0
  foreach item $items {
    lassign $item x y reference pin_capacitance
    set wire [expr {$wire + abs($x - $driver_x) + abs($y - $driver_y)}]
    set pins [expr {$pins + $pin_capacitance}]
  }
  return [expr {$pins + $wire * $::clock_structure_steiner * $::clock_structure_wire_capacitance}]
}

# the smallest master whose load limit takes the load, else the largest
proc structure_master { sizes load } {
  foreach {master limit} $sizes {
    if { $load <= $limit } {
      return $master
    }
  }
  return $master
}

proc structure_input_capacitance { master_name pin_name } {
  set lib_port [get_lib_pins -quiet */$master_name/$pin_name]
  if { [llength $lib_port] == 0 } {
    utl::error FLW 70 "no Liberty pin $master_name/$pin_name"
  }
  return [expr {[get_property [lindex $lib_port 0] capacitance] * 1000.0}]
}

proc structure_place { inst x y } {
  lassign [structure_free_point $x $y] x y
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
  return [list $x $y]
}

# A driver for a cluster: a new buffer, or a given gate, placed at the cluster's centre
# or at the given location, and wired to the cluster's pins.
proc structure_drive { cluster sizes inst_name net_name {gate ""} {location ""} } {
  set block [ord::get_db_block]
  if { $location eq "" } {
    set location [structure_centroid $cluster]
  }
  lassign $location x y
  set load [structure_load $x $y $cluster]
  if { $gate eq "" } {
    set master_name [structure_master $sizes $load]
    set inst [odb::dbInst_create $block [$::structure_db findMaster $master_name] $inst_name]
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    $output connect $net
  } else {
    set inst $gate
    set master_name [[$gate getMaster] getName]
    set input [$inst findITerm CLK]
    set net [[$inst findITerm GCLK] getNet]
  }
  lassign [structure_place $inst $x $y] x y
  foreach item $cluster {
    set pin [lindex $item 2]
    if { [$pin getNet] ne $net } {
      $pin disconnect
      $pin connect $net
    }
  }
  dict incr ::structure_masters $master_name
  return [list $x $y $input [structure_input_capacitance $master_name [[$input getMTerm] getName]] $load]
}

# clone test enables
# Each clone takes scan_en through a tree of its own from the pad's net, built as the
# scan stitch builds the scan flops' tree, since its gate's scan enable leaf already
# has the kit's fanout and the clones of one gate lie across the core. On trial T23
# the clones shared their gate's leaf net, which the repair split with sg13g2_buf_1
# fanout buffers, and scan_en reached a clone 3.85 ns after that leaf, 0.20 ns inside
# capture's setup with the ECO's clock balance and below it without.
proc structure_clone_enables { clones } {
  set block [ord::get_db_block]
  set pad_net [[[$block findInst $::scan_enable_pad] findITerm p2c] getNet]
  set room [expr {$::scan_enable_fanout - [llength [lmap iterm [$pad_net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set iterm
  }]]}]
  set master [$::structure_db findMaster $::clock_structure_enable_buffer]
  set loads {}
  foreach clone $clones {
    set pin [$clone findITerm SCE]
    $pin disconnect
    lassign [$pin getAvgXY] found x y
    lappend loads [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $pin 0.0]
  }
  set level 0
  set count 0
  while { [llength $loads] > $room } {
    set next {}
    foreach part [structure_clusters $loads $::scan_enable_fanout inf inf] {
      set name scan_enable_clone_${level}_[llength $next]
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $net
      foreach item $part {
        [lindex $item 2] connect $net
      }
      lassign [structure_place $buffer {*}[structure_centroid $part]] x y
      lappend next [list $x $y [$buffer findITerm A] 0.0]
      incr count
    }
    set loads $next
    incr level
  }
  foreach item $loads {
    [lindex $item 2] connect $pad_net
  }
  utl::info FLW 75 "scan_en to [llength $clones] gate clones: $count buffers in $level levels"
}

proc build_clock_structure {} {
  set block [ord::get_db_block]
  set ::structure_db [ord::get_db]
  set ::structure_masters [dict create]

  # floorplan
  set core [$block getCoreArea]
  set ::structure_core_x0 [expr {[$core xMin] / 1000.0 + 5.0}]
  set ::structure_core_y0 [expr {[$core yMin] / 1000.0 + 5.0}]
  set ::structure_core_x1 [expr {[$core xMax] / 1000.0 - 5.0}]
  set ::structure_core_y1 [expr {[$core yMax] / 1000.0 - 5.0}]
  set ::structure_macro_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend ::structure_macro_boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }

  # sinks of clk by gate
  # The pad's net reaches the registers, the SRAMs, the lock-up latch, the clock
  # gates and the bypass muxes. The muxes stay on it until the clock stage hangs them
  # from the register tree (clock_taps.tcl).
  set root_net [[[$block findInst $::clock_structure_pad] findITerm $::clock_structure_pad_pin] getNet]
  set gates {}
  set ungated {}
  foreach iterm [$root_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$iterm getAvgXY] found x y
    set capacitance [structure_input_capacitance [$master getName] [[$iterm getMTerm] getName]]
    if { [$master getName] in $::clock_gate_cells } {
      lappend gates $inst
    } elseif { [$master isSequential] || [$master isBlock] } {
      lappend ungated [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $iterm $capacitance]
    }
  }
  set groups [list ungated $ungated]
  foreach gate $gates {
    set registers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        set master_name [[$iterm getInst] getMaster]
        lappend registers [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $iterm \
          [structure_input_capacitance [$master_name getName] [[$iterm getMTerm] getName]]]
      }
    }
    lappend groups $gate $registers
  }

  # leaf buffers, group buffers and their heads
  # Leaves take at most clock_cluster_size sinks within their diameter, on one side of
  # every SRAM: trial T19's leaf above SRAM row B took a register below it, whose cut-off
  # buffer made it clk's latest sink by 0.11 ns after routing. A group buffer takes at
  # most clock_structure_group_size leaves within its own, on one side of every SRAM
  # too: in run R40 a group net round history SRAM 7 was routed 1,182 um for 355 um
  # of half perimeter, and a leaf below history SRAM 5 with that SRAM's clock pin
  # 1,980 um for 188. A group's head stands beside its buffer, since a clock gate
  # drives about as much as a sg13g2_buf_1: the gate for the first group of a gate's
  # registers, a clone of the gate with its enable and test override for each further
  # group, and a buffer of about a gate's delay for registers without a gate.
  set leaf_count 0
  set group_count 0
  set clone_count 0
  set clones {}
  set drivers {}
  foreach {owner sinks} $groups {
    set leaves {}
    foreach cluster [structure_clusters $sinks $::clock_cluster_size $::clock_structure_leaf_diameter \
      [lindex $::clock_structure_leaf_sizes end] 1] {
      incr leaf_count
      lappend leaves [structure_drive $cluster $::clock_structure_leaf_sizes \
        clkbuf_leaf_${leaf_count}_clk_in_regs clknet_leaf_${leaf_count}_clk_in_regs]
    }
    set clusters [structure_clusters $leaves $::clock_structure_group_size $::clock_structure_group_diameter \
      [lindex $::clock_structure_group_sizes end] 1]
    foreach cluster $clusters {
      incr group_count
      set group [structure_drive $cluster $::clock_structure_group_sizes \
        clkbuf_group_${group_count} clknet_group_${group_count}]
      set location [lrange $group 0 1]
      if { $owner eq "ungated" } {
        lappend drivers [structure_drive [list $group] [list $::clock_structure_head_buffer inf] \
          clkbuf_head_${group_count} clknet_head_${group_count} {} $location]
        continue
      }
      if { $cluster eq [lindex $clusters 0] } {
        lappend drivers [structure_drive [list $group] {} {} {} $owner $location]
        continue
      }
      incr clone_count
      set clone [odb::dbInst_create $block [$owner getMaster] clkgate_clone_${clone_count}]
      foreach pin_name {GATE SCE} {
        [$clone findITerm $pin_name] connect [[$owner findITerm $pin_name] getNet]
      }
      set clone_net [odb::dbNet_create $block clknet_clone_${clone_count}]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      lappend drivers [structure_drive [list $group] {} {} {} $clone $location]
      lappend clones $clone
      utl::info FLW 71 "clkgate_clone_${clone_count} of [$owner getName], [llength $cluster] leaves"
    }
  }

  # trunk
  # Each level takes at most clock_structure_fanout loads a buffer, and fewer where the
  # largest trunk buffer would see more than its load limit. The first level keeps to
  # one side of every SRAM, as the groups do, where run R40 had 9 heads cut off from
  # their trunk buffer. The last buffer stands at the pad.
  set level 0
  set trunk_load [lindex $::clock_structure_trunk_sizes end]
  while { [llength $drivers] > 1 } {
    incr level
    set parts [structure_clusters $drivers $::clock_structure_fanout inf $trunk_load [expr {$level == 1}]]
    set next {}
    set index 0
    foreach part $parts {
      incr index
      lappend next [structure_drive $part $::clock_structure_trunk_sizes \
        clkbuf_trunk_${level}_${index} clknet_trunk_${level}_${index}]
    }
    utl::info FLW 72 "trunk level $level: [llength $parts] buffers for [llength $drivers] loads"
    set drivers $next
  }
  lassign [[$root_net getFirstOutput] getAvgXY] found x y
  set root [structure_drive $drivers $::clock_structure_trunk_sizes clkbuf_root clknet_root {} \
    [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - $::clock_structure_root_offset}]]]
  lassign $root x y input
  $input connect $root_net

  structure_clone_enables $clones

  dict for {master count} $::structure_masters {
    utl::info FLW 73 "$master: $count"
  }
  utl::info FLW 74 "clk by structure: $leaf_count leaf buffers, $group_count group buffers, $clone_count gate clones, $level trunk levels and the root"
}

# roots for the builder: the other clocks', and the nets of gates that drive registers
proc structure_other_nets {} {
  set nets $::clock_structure_other_roots
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ni $::clock_gate_cells } {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}
