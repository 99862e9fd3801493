source flow/scripts/platform.tcl
read_db $::env(RESULT_DIR)/4_1_global.odb
source flow/scripts/wire_rc.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# shared ties
# The floorplan gives every constant pin a tie cell of its own, about 4,600 in
# all, mostly the reset pins of flops that have no reset. One tie cell drives up
# to eight pins that lie together, within the kit's fanout limit. Pins are grouped
# by their own place: grouped by the SRAM's origin, eight mask pins spread over
# 400 um shared one tie cell and reached 2.7 ns of slew (run R4).
set block [ord::get_db_block]
set tie_fanout 8
set stripe [ord::microns_to_dbu 20.0]

# SRAM pins take two to a tie cell, and only pins of the same SRAM share one. Eight
# mask pins on one tie cell reached 0.70 ns of slew at the typical corner, against
# the SRAM's limit of 0.476 ns (run R5F), and a pair taken across two SRAMs spanned
# 804 um (run R12).
set tie_macro_fanout 2
foreach {tie_master_name tie_pin_name} [concat $tie_high_cell $tie_low_cell] {
  set tie_master [[ord::get_db] findMaster $tie_master_name]
  set loads [dict create {} {}]
  foreach inst [$block getInsts] {
    if { [$inst getMaster] ne $tie_master } {
      continue
    }
    set net [[$inst findITerm $tie_pin_name] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $inst } {
        # An SRAM's pins spread along its edge, so each pin counts at its own place.
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          lassign [[$iterm getInst] getLocation] x y
        }
        set row [expr {$y / $stripe}]
        set key [expr {$row % 2 ? -$x : $x}]
        set macro [expr {[[[$iterm getInst] getMaster] isBlock] ? [[$iterm getInst] getName] : ""}]
        dict lappend loads $macro [list $row $key $x $y $iterm]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set group_count 0
  set pin_count 0
  dict for {macro pins} $loads {
    set fanout [expr {$macro ne "" ? $tie_macro_fanout : $tie_fanout}]
    set pins [lsort -integer -index 1 $pins]
    set pins [lsort -integer -index 0 $pins]
    incr pin_count [llength $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
      set group [lrange $pins $first [expr {$first + $fanout - 1}]]
      set name tie_[string range $tie_master_name 7 end]_$group_count
      set inst [odb::dbInst_create $block $tie_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm $tie_pin_name] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load row key x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
      incr group_count
    }
  }
  utl::info FLW 40 "$pin_count pins on $group_count $tie_master_name cells"
}
global_connect

# read registers at the SRAM pins
# Read data leaves a macro 5.3 to 5.5 ns after the clock, so each A_DOUT bit
# goes straight into its register, which sits just outside the keep-out in
# front of its pin. Detailed placement then legalises them in place.
set row_height_dbu [ord::microns_to_dbu $row_height]
set halo_dbu [ord::microns_to_dbu $macro_halo]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { $pin_y < $centre_y } {
      set y [expr {[$box yMin] - $halo_dbu - $row_height_dbu}]
    } else {
      set y [expr {[$box yMax] + $halo_dbu}]
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if { $register ne $inst && [[$register getMaster] isSequential] } {
        $register setLocation $pin_x $y
        incr moved
      }
    }
  }
}
utl::info FLW 41 "$moved read registers moved to their SRAM pins"

# SRAM inputs shared between SRAMs
# The two SRAMs of a history pair stand 600 um apart and share their address and
# enables. One buf_4 drove both mask enables from 480 um beyond the nearer SRAM, and
# the far pin reached 0.600 ns of slew against 0.595 ns (run R12). Each SRAM pin of
# such a net gets a buffer of its own, placed in front of the pin.
set sram_input_buffer sg13g2_buf_4
set shared_pins {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set macro_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] isBlock]
         && ![string match *CLK [[$iterm getMTerm] getName]] } {
      dict lappend macro_pins $inst $iterm
    }
  }
  if { [dict size $macro_pins] > 1 } {
    lappend shared_pins {*}[concat {*}[dict values $macro_pins]]
  }
}
set buffer_count 0
foreach iterm $shared_pins {
  set inst [$iterm getInst]
  set pin_name [string map {[ \[ ] \]} [$inst getName]]/[[$iterm getMTerm] getName]
  set name sram_input_$buffer_count
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    utl::error FLW 47 "no pin $pin_name"
  }
  insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin \
    -buffer_name $name -net_name ${name}_net
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if { $pin_y < ([$box yMin] + [$box yMax]) / 2 } {
    set y [expr {[$box yMin] - [ord::microns_to_dbu $macro_halo] - 2 * [ord::microns_to_dbu $row_height]}]
  } else {
    set y [expr {[$box yMax] + [ord::microns_to_dbu $macro_halo] + [ord::microns_to_dbu $row_height]}]
  }
  [[[$iterm getNet] getFirstOutput] getInst] setLocation $pin_x $y
  incr buffer_count
}
# The setup repair takes out buffers that gain it nothing.
if { $buffer_count > 0 } {
  # global_connect leaves dont-touch cells out, so the buffers get their supplies
  # first (R16: 136 supply pins of these buffers on no net).
  global_connect
  set_dont_touch [get_cells sram_input_*]
}
utl::info FLW 46 "$buffer_count buffers in front of SRAM pins shared between SRAMs"

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $::env(RESULT_DIR)/4_2_placed.odb
