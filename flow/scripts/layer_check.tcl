# Signal routing layers on the routed database
#
# Signals and clocks route on Metal1 to Metal5. This check reads every signal and
# clock net's wires and vias, and every port's pins: a wire or via above Metal5
# fails, and so does a port pin above Metal5 unless it lies on a bond pad of the
# pad ring, where the kit draws the pad's own pin on TopMetal2.
#
# Environment: LAYER_DB (the routed database), LAYER_TOP (the top signal layer).

read_db $::env(LAYER_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_name $::env(LAYER_TOP)
set top_layer [$tech findLayer $top_name]
if { $top_layer eq "NULL" } {
  puts "LAYER FAIL: no layer $top_name in the technology"
  exit 1
}
set top_level [$top_layer getRoutingLevel]

proc above_top { layer } {
  global top_level
  return [expr {[$layer getRoutingLevel] > $top_level}]
}

# the routing layers that a net's wire uses, vias by their upper layer
proc wire_layers { wire } {
  set layers [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_TECH_VIA } {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif { $opcode == $odb::dbWireDecoder_VIA } {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    if { $layer ne "NULL" } {
      dict set layers $layer 1
    }
  }
  return [dict keys $layers]
}

# bond pads
set pad_boxes {}
foreach inst [$block getInsts] {
  if { [string match bondpad_* [[$inst getMaster] getName]] } {
    lappend pad_boxes [$inst getBBox]
  }
}
proc on_bond_pad { box } {
  global pad_boxes
  foreach pad $pad_boxes {
    if { [$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] \
      && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax] } {
      return 1
    }
  }
  return 0
}

set nets 0
set wired 0
set ports 0
set pad_ports 0
set failures {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  incr nets
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    incr wired
    set above {}
    foreach layer [wire_layers $wire] {
      if { [above_top $layer] } {
        lappend above [$layer getName]
      }
    }
    if { [llength $above] > 0 } {
      lappend failures "wire/[$net getName]: shapes on [lsort -unique $above]"
    }
  }
  foreach bterm [$net getBTerms] {
    incr ports
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if { ![above_top $layer] } {
          continue
        }
        if { [on_bond_pad $box] } {
          incr pad_ports
        } else {
          lappend failures "port/[$bterm getName]: pin on [$layer getName] off the bond pads"
        }
      }
    }
  }
}

puts "signal and clock nets: $nets, with wires: $wired, top layer $top_name"
puts "port pins above $top_name on a bond pad: $pad_ports of $ports ports"
if { $wired == 0 } {
  puts "LAYER FAIL: no routed net in $::env(LAYER_DB)"
  exit 1
}
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  puts "LAYER FAIL: [llength $failures] items above $top_name"
  exit 1
}
puts "LAYER PASS"
