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

# kept cells and nets untouched
# The repair may size the new cells and buffer the nets that they drive, and nothing
# else. A kept driver's net keeps its loads where they are, since the resizer can't
# put a buffer ahead of dont_touch loads (RSZ-3006).
set kept_cells [dict create]
foreach inst [$block getInsts] {
  if { ![string match "${prefix}*" [$inst getName]] } {
    $inst setDoNotTouch 1
    dict set kept_cells [$inst getName] 1
  }
}
set changed_nets [dict create]
set source [open $::env(ECO_NETS)]
foreach name [split [string trim [read $source]] "\n"] {
  dict set changed_nets $name 1
}
close $source
proc new_driver { net prefix } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match "${prefix}*" [[$iterm getInst] getName]] } {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] eq "CLOCK" || ![dict exists $changed_nets [$net getName]]
       || ![new_driver $net $prefix] } {
    $net setDoNotTouch 1
  }
}

# new logic timed on global routes
# The new cones come from synthesis unbuffered, and the first trial left a nor2_1
# driving 203 fF over the report unit (-0.98 ns at the slow corner). Repaired on the
# placement's wires, the same net still took a 1,133 um route round SRAM row B and
# missed by 1.60 ns, so the repair sees the global routes' detours.
set route_layers Metal2-[lindex [split $signal_layers -] 1]
set_routing_layers -signal $route_layers -clock $route_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/eco_repair_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max

# Long new nets get repeaters. A new cone may span the block: count_malformed's runs
# about 1,000 um from the receiver FIFO's read register, and on R26's extraction its
# nand4_1, the kit's largest, took 1.66 ns over a 528 um route (-0.027 ns), which the
# estimate here had well inside the margins below. Every new net over 300 um is
# buffered: 14 nets, 18 buffers on trial B11's placement.
repair_design -max_wire_length 300

# The changed nets are routed later round the held wires, and their detours cost up to
# 1.1 ns over the global routes' estimate (R26 trial B8: a nand4_1 on 118 fF). The new
# gates are sized for 1.5 ns in hand first, which adds no cell, and then buffered
# where that is not enough.
repair_timing -setup -setup_margin 1.5 -repair_tns 100 -skip_pin_swap -skip_buffering
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100 -skip_pin_swap
report_worst_slack -max
report_worst_slack -min

# the repair's new cells take the ECO's prefix
set added 0
set record [open $::env(ECO_REPAIR_CELLS) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $kept_cells $name] && ![string match "${prefix}*" $name] } {
    $inst rename "${prefix}repair_$added"
    puts $record "[$inst getName] [[$inst getMaster] getName]"
    incr added
  }
}
close $record
foreach inst [$block getInsts] {
  if { [dict exists $kept_cells [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# nets that reach a new cell
foreach inst [$block getInsts] {
  if { [string match "${prefix}*" [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
set target [open $::env(ECO_NETS_OUT) w]
foreach name [lsort [dict keys $changed_nets]] {
  if { [$block findNet $name] ne "NULL" } {
    puts $target $name
  }
}
close $target
utl::info FLW 122 "ECO repair: $added cells added, [dict size $changed_nets] nets to route"
write_db $::env(ECO_OUTPUT_DB)
