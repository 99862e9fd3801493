# Tympanum-CDA clock tree settings

set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16

# The kit's Liberty allows a fanout of 8, clock nets included, so leaf clusters hold
# eight sinks at most and the root is buffered every 100 um on its way to them.
set clock_cluster_size 8
set clock_cluster_diameter 50
set clock_buffer_distance 100

# SRAMs and clock gates are clustered apart from the registers. Left to itself the
# builder grouped them 1,569 um wide, and an SRAM's clock pin then saw 1.1 ns of slew
# and 1.13 ns of hold time at the fast corner (run R3).
set clock_macro_cluster_size 4
set clock_macro_cluster_diameter 150

# Port registers hung from the root of their tree, each with the root's driver pin.
set clock_root_sinks {
  {u_core.u_tx_port.tx_ready_q$_DFF_NN0_} u_core.u_clock_reset.u_div8_mux.u_mux/X
}

# Bypass mux inputs hung from the register tree
# In test mode tx_ready_q takes clk's falling edge through the bypass mux, and the clk
# pad's falling output comes 0.64 ns after its rising one at the slow corner. From a
# leaf of the SRAM and clock gate tree it arrived 0.54 ns after the mean of the port
# registers in capture mode (run R9), and from the nearest register leaf 0.65 ns after
# it (run R10, limit 0.5 ns). The mux input hangs three levels above that leaf, about
# 0.4 ns earlier. Each entry gives the pin, the leaf buffers and the levels.
set clock_mux_register_inputs {
  u_core.u_clock_reset.u_div8_mux.u_mux/A1 clkbuf_leaf_*_clk_in_regs 3
}

# repair after the tree
set clock_setup_margin 0.10
set clock_hold_margin 0.10

# Pins left out of hold repair
# The flow's two-corner session gives the divided clock the slow corner's latency at
# the fast one, and read -1.8 ns of hold at tx_ready_q's scan input, a rising to
# falling edge path. Its 1.6 ns chain of delay cells cost capture mode 1.43 ns of setup
# (run R9), and with none sign-off read -0.03 ns of hold at the fast corner (run R10).
# One delay cell of about 0.3 ns there (0.9 ns at the slow corner) takes their place.
set hold_repair_skipped_pins {u_core.u_tx_port.tx_ready_q$_DFF_NN0_/SCD}
set hold_skipped_delay_cell sg13g2_dlygate4sd3_1

# The divided clock's captures are repaired apart (repair_hold). Their extra delay costs
# nothing, since they have over 5 ns of setup slack.
set hold_repair_skipped_clocks {clk_div8}

# Root and trunk nets, from the pad to the last buffer level above the leaves, are
# routed at twice the minimum width and spacing.
set clock_trunk_rule clock_trunk
set clock_trunk_width *2
set clock_trunk_spacing *2
set clock_gate_cells {sg13g2_slgcp_1}
