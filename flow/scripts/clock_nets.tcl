# Trunk and leaf nets of the clock network

# From each clock's source, the network runs through buffers, inverters, muxes, pads
# and clock gates. It ends at registers and SRAMs, whose clock pins are its sinks. A
# net is a leaf net when it reaches a sink and feeds no clock gate's clock pin. Every
# other net from the pad's core side on is trunk, the forwarded clock's net into its
# output pad too. A net into a gate's CLK pin is trunk whatever else it feeds, because
# the gate stands above the leaves. The pads' outer nets lie outside the core and are
# in neither list.
proc clock_network_nets {} {
  set block [ord::get_db_block]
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
  set trunk_nets {}
  set leaf_nets {}
  set buffers 0
  set mux_inputs {}
  while { [llength $pending] } {
    set pending [lassign $pending net]
    if { $net eq "NULL" || [dict exists $visited $net] } {
      continue
    }
    dict set visited $net 1
    set reaches_sink 0
    set feeds_gate 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master getName] in $::clock_gate_cells && [[$iterm getMTerm] getName] eq "CLK" } {
        set feeds_gate 1
      } elseif { [dict exists $register_pins $iterm] || [$master isBlock] } {
        set reaches_sink 1
        continue
      } elseif { [dict exists $registers $inst] } {
        continue
      } elseif { [string match sg13g2_buf_* [$master getName]] } {
        # The tree builder inserts only buffers, while the inverters come from the RTL.
        incr buffers
      } elseif { [string match sg13g2_mux* [$master getName]] } {
        lappend mux_inputs $iterm
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend pending [$output getNet]
        }
      }
    }
    if { [llength [$net getBTerms]] } {
      continue
    }
    if { $reaches_sink && !$feeds_gate } {
      lappend leaf_nets $net
    } else {
      lappend trunk_nets $net
    }
  }
  return [dict create trunk $trunk_nets leaf $leaf_nets buffers $buffers mux_inputs $mux_inputs]
}
