# Tympanum-CDA clock tree settings

set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_tree_buffer sg13g2_buf_8

# Leaves of sg13g2_buf_2 and no dummy loads took the clock stage's power estimate
# from 36.62 to 31.91 mW, for 0.6 ns more insertion (C25 against C20). The tree's
# own levels stay at sg13g2_buf_8, since smaller ones cost more insertion and
# setup than they save (C21, C27, C28). clock_height_buffers sizes the levels
# above the sinks when it is not empty.
set clock_leaf_cluster_buffer sg13g2_buf_2
set clock_dummy_loads 0
set clock_height_buffers {}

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

# Pins hung from the root of their tree, each with the root's driver pin. The ready
# register's inverter takes clk_div8 at the mux, as the port registers do.
set clock_root_sinks {
  u_core.u_clock_reset.u_ready_clock_inverter.u_inv/A u_core.u_clock_reset.u_div8_mux.u_mux/X
}

# Bypass mux inputs hung from the register tree, each with the leaf buffers to start
# from. The clock stage chooses the level (cts.tcl).
set clock_mux_register_inputs {
  u_core.u_clock_reset.u_rx_clock_mux.u_mux/A1 clkbuf_leaf_*_clk_in_regs
  u_core.u_clock_reset.u_div8_mux.u_mux/A1 clkbuf_leaf_*_clk_in_regs
  u_core.u_clock_reset.u_ready_clock_mux.u_mux/A1 clkbuf_leaf_*_clk_in_regs
}

# Clock roots whose register subtree is delayed to the mean of the gated registers
# behind the same root (cts.tcl), and the buffer that does it
set clock_balanced_roots {u_core.u_clock_reset.u_rx_clock_mux.u_mux/X}
set clock_balance_buffer sg13g2_buf_8
set clock_balance_tolerance 0.10

# clk's delay-balance chains. sg13g2_buf_2 draws 4.0 uW a buffer against sg13g2_buf_8's
# 9.9 uW, but where it drives a chain's loads it takes well over the planned stage:
# on R28's clock-stage database the route stage's balance then overshot by 0.6 ns at
# the interpolator's held-peak gates and ended at 0.829 ns of skew.
set clock_skew_buffer sg13g2_buf_4

# clk's delays balanced by buffers ahead of early subtrees (clock_balance.tcl): once
# the gates hang where they stay, again after the typical-corner session and again on
# the global routes. The window is the 0.40 ns skew target less 0.10 ns for the routed
# wires, and the planning delay of a buffer lies above a buffer's 0.11 to 0.12 ns at
# the slow corner. Gates whose enable keeps less than the enable margin of setup slack
# hang as late as the window allows.
set clock_balanced_clocks {clk}
set clock_balance_window 0.30
set clock_balance_stage 0.13
set clock_balance_passes 4
set clock_balance_enable_margin 0.30
set clock_balance_outlier_share 0.005
set clock_balance_outlier_gap 0.10

# The route stage's balance on the global routes missed sign-off's extraction by up to
# 0.37 ns a register on R31's tree, and a table of each register's offset from an
# earlier run's extraction closed the gap only for that tree. With clk's tree by
# structure the route stage does not balance, and the ECO stage balances on the
# extraction itself (eco.tcl).
set clock_route_balance_window 0.34
set clock_route_balance_passes 0

# SRAM clock pins moved from the tree of SRAMs and clock gates onto register leaves
set clock_sram_pins {A_CLK B_CLK}
set clock_sram_leaf_pattern clkbuf_leaf_*_clk_in_regs

# repair after the tree
set clock_setup_margin 0.10
set clock_hold_margin 0.10

# Setup repair on the global routes keeps back the gap to sign-off's extraction. With
# the clock stage's 0.10 ns the leaner tree's worst path read -0.078 ns on sign-off's
# extraction (R28, a detector floor register), where R23 had measured +0.149 ns on
# global routes against -0.096 ns after extraction: 0.10 plus that 0.245 ns gap. The
# margin serves the sizing repair that follows the buffering one: with 0.35 ns the
# buffering repair strung 18 rebuffer cells, and their removal crashed in the global
# router (R29).
set route_setup_margin 0.35

# Hold repair leaves out the paths that the divided clocks launch or capture
# (repair_hold), since with both corners loaded their latency up to the divider mixes
# the corners. The clock stage repairs them in sessions of one corner each, slow and
# then fast, as sign-off judges them (cts_corner.tcl).
set hold_repair_skipped_pins {}
set hold_repair_skipped_clocks {clk_div8 clk_div8_ready}

# Masters that a hold cell on a capture-mode path under the margin may take, fastest
# first (capture_setup.tcl). The hold repair's own cells are sg13g2_dlygate4sd3_1.
set capture_relief_masters {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Root and trunk nets, from the pad to the last buffer level above the leaves, are
# routed at twice the minimum width and spacing.
set clock_trunk_rule clock_trunk
set clock_trunk_width *2
set clock_trunk_spacing *2
set clock_gate_cells {sg13g2_slgcp_1}

# Clock gates hang at the tree level that brings their registers nearest the median
# arrival of clk's registers (cts.tcl). A gate within the tolerance stays, a quarter of
# the 0.40 ns skew target. A gate moves up only while its enable keeps the margin of
# setup slack at this stage's placement estimate, for the wires and repairs of the
# route stage that follow.
set clock_gate_taps 0
set clock_gate_tap_tolerance 0.10
set clock_gate_enable_margin 1.0

# Clock-pin slew: sign-off's limit at the typical corner, and the margin that the
# clock stage keeps under it at its placement estimate for the routed wires
set clock_slew_limit 0.150
set clock_slew_margin 0.030

# A register farther than this from its leaf driver moves to a nearer leaf of its
# clock (cts_corner.tcl): twice the clusters' diameter, in um
set clock_leaf_reach 100
set clock_leaf_buffer sg13g2_buf_8

# clk's tree by structure (clock_structure.tcl, runs/c30_clock_structure.rst)
# Leaves of 8 sinks within 200 um keep a leaf net under a buf_8's 180 fF. A group
# buffer spans 8 leaves within 600 um, since the gates' registers are spread over
# boxes up to 1,943 um wide and a gate drives about a buf_1: the head stands beside
# its group buffer and drives that one input. The trunk halves the heads at most 8
# loads a buffer and at most 0.45 pF on a buf_16 (0.24 ns at the slow corner), with
# no spacing rule of its own: on R37 the 100 um repeaters made the tree 28 cells deep.
set clock_structure 1
set clock_structure_pad u_pad_clk
set clock_structure_pad_pin p2c
set clock_structure_other_roots {u_core.rx_clock u_core.clk_div8 u_core.clk_div8_ready}
set clock_structure_macro_halo 6.0
set clock_structure_leaf_diameter 200
set clock_structure_group_size 8
set clock_structure_group_diameter 600
set clock_structure_head_buffer sg13g2_buf_1
set clock_structure_enable_buffer sg13g2_buf_4
set clock_structure_root_offset 60
set clock_structure_fanout 8
set clock_structure_leaf_sizes {sg13g2_buf_2 45 sg13g2_buf_4 90 sg13g2_buf_8 180}
set clock_structure_group_sizes {sg13g2_buf_4 90 sg13g2_buf_8 180 sg13g2_buf_16 300}
set clock_structure_trunk_sizes {sg13g2_buf_8 220 sg13g2_buf_16 450}
set clock_structure_steiner 1.0
set clock_structure_wire_capacitance 0.2

# The balance hangs a gate late when its enable keeps less than the enable margin, but
# with clk's tree by structure the clock stage balances before the clones' enables are
# buffered (-8.9 ns on trial T19's first session), and the rule then took clk from
# 0.373 ns of skew to 1.147 ns. The enables are repaired after the balance instead.
if { $clock_structure } {
  set clock_balance_enable_margin -inf
}

# goals of clk's tree by structure, judged by make clock-check on the ECO stage's
# extraction and the final database (runs/c30_clock_structure.rst)
set clock_latest_goal 2.6
set clock_level_goal 12
set clock_balance_goal 80
set hold_cell_goal 1600
