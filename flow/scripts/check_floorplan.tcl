# Floorplan and scan targets, on a placed database and the block's settings

source $::env(BLOCK_SETUP)
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set failures 0
set open_items 0

# FLOORPLAN_SKIP names items that another database judges, such as utilization,
# which holds at RTL freeze and is read on the placed database, not after an ECO.
set skipped_items [expr {[info exists ::env(FLOORPLAN_SKIP)] ? $::env(FLOORPLAN_SKIP) : ""}]

proc result { item passed detail } {
  if { $item in $::skipped_items } {
    puts "SKIP $item: $detail, not judged on this database"
    return
  }
  if { $passed } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# settings
result settings/utilization [expr {abs($core_utilization - 0.52) < 1e-6}] "core_utilization $core_utilization, target 0.52"
result settings/scan_chains [expr {$scan_chains == 8}] "scan_chains $scan_chains, target 8"
result settings/signal_layers [expr {$signal_layers eq "Metal1-Metal5"}] "signal_layers $signal_layers, target Metal1-Metal5"
result settings/keep_out [expr {$macro_halo >= 10.0}] "macro_halo $macro_halo um, at least 10"

# routing tracks
set track_layers [lmap grid [$block getTrackGrids] {[$grid getTechLayer] getName}]
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if { $layer ni $track_layers } {
    lappend missing $layer
  }
}
result tracks [expr {![llength $missing]}] "signal layers without tracks: [expr {[llength $missing] ? $missing : {none}}]"

# utilization
# Standard cells and SRAMs over the core, without pads, fill, decap or tie cells. The
# floorplan gives every constant pin a tie cell of its own, about 5,000 in all, which
# placement then shares, so counting them would make the global placement read a
# point higher than the placed design (53.2% against 52.3% in R14).
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master getType] eq "CORE" && ![string match sg13g2_decap* [$master getName]] && ![string match sg13g2_fill* [$master getName]]
             && ![string match sg13g2_tie* [$master getName]] } {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization >= 51.5 && $utilization <= 53.0}] \
  [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), band 51.5 to 53%%" $utilization $cell_area $macro_area $core_area]

# outline at RTL freeze
set die [$block getDieArea]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
result die_area [expr {$die_area >= 5.77e6 && $die_area <= 5.84e6}] \
  [format "%.0f x %.0f um, %.3f mm2, band 5.77 to 5.84 mm2" [microns [$die dx]] [microns [$die dy]] [expr {$die_area / 1e6}]]

# SRAMs by role
set history {}
for {set channel 0} {$channel < 8} {incr channel} {
  lappend history [$block findInst "u_core.u_correlator.g_history\\\[$channel\\\].u_history.u_sram"]
}
set coefficients [$block findInst u_core.u_correlator.u_coefficients.u_sram]
set reports [$block findInst u_core.u_report_ram.u_sram]
set found [lsearch -all -not -exact [concat $history $coefficients $reports] NULL]
if { [llength $found] != 10 } {
  result macros/found 0 "[llength $found] of the 10 SRAM instances found by name"
  puts "FLOORPLAN FAIL"
  exit 1
}

# orientation
set expected [dict create]
foreach inst [lrange $history 0 3] {
  dict set expected $inst R0
}
foreach inst [lrange $history 4 7] {
  dict set expected $inst MX
}
dict set expected $coefficients MX
dict set expected $reports MX
dict for {inst orientation} $expected {
  result orientation/[$inst getName] [expr {[$inst getOrient] eq $orientation}] "[$inst getOrient], target $orientation"
}

# pin sides
# The side is the macro edge nearest to the mean of its signal pins.
proc pin_side { inst } {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list \
    south [expr {$y - [$box yMin]}] \
    north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] \
    east [expr {[$box xMax] - $x}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
set facing [dict create]
foreach inst [lrange $history 0 3] {
  dict set facing $inst south
}
foreach inst [concat [lrange $history 4 7] $coefficients $reports] {
  dict set facing $inst north
}
dict for {inst side} $facing {
  set found_side [pin_side $inst]
  result pin_side/[$inst getName] [expr {$found_side eq $side}] "pins face $found_side, target $side"
}

# rows and columns
# Row A stands flush with the north core edge, row B below the lane band, and history l
# sits over history l+4 so that lane l lies between them.
set row_a_top [lsort -unique [lmap inst [lrange $history 0 3] {[$inst getBBox] yMax}]]
result rows/row_a [expr {$row_a_top eq [$core yMax]}] "row A tops at [lmap y $row_a_top {microns $y}] um, core edge at [microns [$core yMax]] um"
set row_a_bottom [tcl::mathfunc::min {*}[lmap inst [lrange $history 0 3] {[$inst getBBox] yMin}]]
set row_b_top [tcl::mathfunc::max {*}[lmap inst [lrange $history 4 7] {[$inst getBBox] yMax}]]
result rows/lane_band [expr {$row_b_top < $row_a_bottom}] \
  [format "lane band from %.2f to %.2f um" [microns $row_b_top] [microns $row_a_bottom]]
for {set lane 0} {$lane < 4} {incr lane} {
  set upper [lindex $history $lane]
  set lower [lindex $history [expr {$lane + 4}]]
  set upper_x [[$upper getBBox] xMin]
  set lower_x [[$lower getBBox] xMin]
  result columns/lane_$lane [expr {$upper_x == $lower_x}] \
    [format "history %d at x %.2f um, history %d at x %.2f um" $lane [microns $upper_x] [expr {$lane + 4}] [microns $lower_x]]
}
set row_a_x [lmap inst [lrange $history 0 3] {[$inst getBBox] xMin}]
result columns/order [expr {$row_a_x eq [lsort -integer $row_a_x]}] "history 0 to 3 from west to east"

# middle channel
foreach {row west east} {A 1 2 B 5 6} {
  set west_box [[lindex $history $west] getBBox]
  set east_box [[lindex $history $east] getBBox]
  set width [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  result channel/row_$row [expr {$width >= 100.0 && $width <= 120.0}] [format "%.2f um, band 100 to 120" $width]
}
set coefficient_box [$coefficients getBBox]
set coefficient_centre [expr {([$coefficient_box xMin] + [$coefficient_box xMax]) / 2}]
set channel_west [[[lindex $history 1] getBBox] xMax]
set channel_east [[[lindex $history 2] getBBox] xMin]
result channel/coefficients [expr {$coefficient_centre > $channel_west && $coefficient_centre < $channel_east}] \
  [format "coefficient memory centred at x %.2f um, channel from %.2f to %.2f um" \
    [microns $coefficient_centre] [microns $channel_west] [microns $channel_east]]

# keep-outs
# No row and no legally placed standard cell may lie within 10 um of an SRAM.
proc overlaps { a b } {
  lassign $a a_x0 a_y0 a_x1 a_y1
  lassign $b b_x0 b_y0 b_x1 b_y1
  return [expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}]
}
set halo [ord::microns_to_dbu 10.0]
set keep_outs {}
foreach inst [concat $history $coefficients $reports] {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keep_out $keep_outs {
    if { [overlaps $row_box $keep_out] } {
      incr rows_inside
      break
    }
  }
}
result keep_out/rows [expr {$rows_inside == 0}] "$rows_inside rows within 10 um of an SRAM"

# Before legalization the placer leaves cells off the rows, and the cut rows alone hold
# the keep-out, so the cells are judged once the placement is legal.
if { [catch {check_placement}] } {
  puts "NOTE keep_out/cells: the placement is not legalized yet, so the cut rows alone hold the keep-out"
} else {
  set cells_inside {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set box [$inst getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keep_out $keep_outs {
      if { [overlaps $cell_box $keep_out] } {
        lappend cells_inside [$inst getName]
        break
      }
    }
  }
  result keep_out/cells [expr {![llength $cells_inside]}] [string trim "[llength $cells_inside] cells within 10 um of an SRAM [lrange $cells_inside 0 2]"]

  # Each A_DOUT bit's register stands in front of its pin, at most 40 um away.
  foreach inst [$block getInsts] {
    if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      continue
    }
    set farthest 0
    set registers 0
    foreach iterm [$inst getITerms] {
      if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      foreach load [[$iterm getNet] getITerms] {
        set register [$load getInst]
        if { $register eq $inst } {
          continue
        }
        lassign [$register getLocation] x y
        set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set farthest [expr {max($farthest, $distance)}]
        incr registers
      }
    }
    result read_registers/[$inst getName] [expr {$registers > 0 && $farthest <= 40.0}] \
      [format "%d registers, farthest %.1f um from its pin" $registers $farthest]
  }
}

# pad order
# Each edge reads west to east or south to north, as in the previous part's pad order.
set die [$block getDieArea]
set pad_file [open $pad_order_file]
gets $pad_file
set listed [dict create south {} east {} north {} west {}]
while { [gets $pad_file line] >= 0 } {
  lassign [split [string trim $line] ,] edge position pad instance
  dict lappend listed $edge [list $position $instance]
}
close $pad_file
foreach edge {south east north west} {
  set expected [lmap entry [lsort -integer -index 0 [dict get $listed $edge]] {lindex $entry 1}]
  set placed {}
  set misplaced {}
  foreach name $expected {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [$inst getPlacementStatus] eq "NONE" } {
      lappend misplaced $name
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      south [expr {$y - [$die yMin]}] \
      north [expr {[$die yMax] - $y}] \
      west [expr {$x - [$die xMin]}] \
      east [expr {[$die xMax] - $x}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if { $side ne $edge } {
      lappend misplaced $name
    }
    lappend placed [list [expr {$edge in {south north} ? $x : $y}] $name]
  }
  set order [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
  if { [llength $misplaced] } {
    result pads/$edge 0 "off the edge or missing: $misplaced"
    continue
  }
  set position 0
  while { $position < [llength $order] && [lindex $order $position] eq [lindex $expected $position] } {
    incr position
  }
  result pads/$edge [expr {$order eq $expected}] [expr {$order eq $expected ? "[llength $order] pads in order" : \
    "position $position holds [lindex $order $position], and the pad order lists [lindex $expected $position]"}]
}

# scan chains
# A chain starts at an rx_data pad and runs from scan output to scan input, through
# buffers and lock-up latches.
proc scan_source { net } {
  for {set step 0} {$step < 64} {incr step} {
    if { $net eq "NULL" } {
      return {}
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_sdf* $master] || [string match sg13g2_IOPad* $master] } {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs $iterm
      }
    }
    # A lock-up latch passes the chain through its D pin.
    if { [string match sg13g2_dllrq* $master] } {
      set inputs [list [$inst findITerm D]]
    }
    if { [llength $inputs] != 1 } {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}
set scan_flops {}
set stitched 0
set heads {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lappend scan_flops $inst
  set scan_in [$inst findITerm SCD]
  set source [scan_source [$scan_in getNet]]
  if { $source eq "" } {
    continue
  }
  incr stitched
  if { [string match sg13g2_IOPad* [[$source getMaster] getName]] } {
    lappend heads [$source getName]
  }
}
set rx_heads [lsort -unique [lsearch -all -inline $heads u_pad_rx_data_*]]
if { !$stitched } {
  set pending ""
  if { [file exists signoff/pending] } {
    set pending_file [open signoff/pending]
    set pending [read $pending_file]
    close $pending_file
  }
  if { [regexp -line {^floorplan\.scan_chains\s} $pending] } {
    puts "OPEN scan_chains: [llength $scan_flops] scan flops, no chain stitched yet (listed in signoff/pending)"
    incr open_items
  } else {
    result scan_chains 0 "[llength $scan_flops] scan flops, no chain stitched, and no floorplan.scan_chains row in signoff/pending"
  }
} else {
  set whole [expr {$stitched == [llength $scan_flops] && [llength $heads] == 8 && [llength $rx_heads] == 8}]
  result scan_chains $whole "[llength $heads] chains from [llength $rx_heads] rx_data pads, $stitched of [llength $scan_flops] scan flops stitched, target 8 chains"
}

if { $failures } {
  puts "FLOORPLAN FAIL: $failures items failed"
  exit 1
}
puts "FLOORPLAN PASS[expr {$open_items ? " with $open_items open item" : ""}]"
