# Functional ECO, post-route repair: a new net whose routed wire breaks a slew or load
# limit gets a buffer at its driver, and only that change is routed again.
#
# The repair step judges the new nets on global routes of the whole block, which may
# pass where the held wires leave no room. On R36's base, revision B's repair put a
# buffer for a new nor2_1 in the 4.8 um gap between history SRAMs 6 and 7, the
# legaliser moved it 68 um south of SRAM row B, and with every other wire held the
# net from the nor2_1 north of the row ran 1,353 um round through the middle channel:
# 3.42 ns of slew against 2.51 and 16 setup endpoints missed, by up to 1.71 ns, on
# sign-off's extraction. Here each such net is read on the extraction of the routed
# ECO, and a buffer at its driver takes the long wire; the driver then drives the
# buffer alone. Kept cells and nets stay untouched, and the new buffers take the
# ECO's repair names.
source flow/scripts/corners.tcl
read_db $::env(ECO_INPUT_DB)
source flow/scripts/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $::env(BLOCK_DIR)/clock.tcl
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set post_buffer sg13g2_buf_8

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_PREFIX)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# nets of new drivers over a slew or load limit
unset_case_analysis [get_ports {scan_en test_mode}]
with_output_to_variable violations {
  report_check_types -max_slew -max_capacitance -violators
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set nets [dict create]
foreach line [split $violations "\n"] {
  if { ![regexp {^(\S+)\s.*VIOLATED} $line -> pin_name] || [regexp {/pad$} $pin_name] } {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match "${prefix}*" [[$driver getInst] getName]] } {
    utl::warn FLW 125 "$pin_name breaks a limit on a net that no new cell drives; left to sign-off"
    continue
  }
  dict set nets [$net getName] $driver
}

set number 0
foreach inst [$block getInsts] {
  if { [regexp "^${prefix}repair_(\[0-9\]+)\$" [$inst getName] -> index] && $index >= $number } {
    set number [expr {$index + 1}]
  }
}
set added {}
dict for {name driver} $nets {
  lassign [$driver getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $post_buffer -net [get_nets [string map {[ \[ ] \]} $name]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${prefix}post_buffer]
  if { [catch {$buffer getMaster}] } {
    set buffer [sta::sta_to_db_inst $buffer]
  }
  $buffer rename "${prefix}repair_$number"
  lappend added [$buffer getName]
  utl::info FLW 126 "$name: [$buffer getName] ($post_buffer) at its driver [[$driver getInst] getName]"
  incr number
}

# legalisation of the new buffers alone
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

set changed_nets {}
dict for {name entries} [net_pins] {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $entries } {
    lappend changed_nets $name
  }
}
set report_dir $::env(ECO_POST_DIR)
file mkdir $report_dir
set handle [open $report_dir/eco_repair_cells.txt w]
foreach name $added {
  puts $handle "$name $post_buffer"
}
close $handle
set handle [open $report_dir/eco_cells.txt w]
puts -nonewline $handle [join [concat $added {}] "\n"][expr {[llength $added] ? "\n" : ""}]
close $handle
set handle [open $report_dir/eco_nets.txt w]
puts -nonewline $handle [join $changed_nets "\n"][expr {[llength $changed_nets] ? "\n" : ""}]
close $handle
utl::info FLW 127 "ECO post-route repair: [llength $added] buffers added, [llength $changed_nets] nets to route"
write_db $::env(ECO_OUTPUT_DB)
