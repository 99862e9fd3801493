# Tympanum-CDA post-route ECO settings

# Repair margins on sign-off's extraction: none, so that the stage changes only what
# sign-off would fail. With 5% and 10% margins it changed four nets on R16's routed
# database, whose route-stage database sign-off had found clean of slew, load, setup
# and hold misses in func, and the router then left 72 trunk nets open (R16).
set eco_setup_margin 0.0
set eco_hold_margin 0.0
set eco_slew_margin 0
set eco_cap_margin 0

# buffer for a net that repair_design leaves over a slew or load limit
set eco_long_net_buffer sg13g2_buf_8

# buffer ahead of a pin that still breaks the antenna rule after routing, whose input
# gate is 2.9 times a delay cell's (0.3146 against 0.1092 um2 in the kit's LEF)
set eco_antenna_buffer sg13g2_buf_4

# Clocks whose captures the ECO's setup repair leaves to sign-off: the divided clocks
# and the forwarded clock. With both corners loaded their latency mixes the corners:
# R15's session read tx_clk's outputs at -0.31 ns and the divided clocks' recovery at
# -0.81 ns, which sign-off, one corner at a time, found met (R16).
set eco_skipped_clocks {clk_div8 clk_div8_ready tx_clk}

# Clock balance on sign-off's extraction (eco.tcl): the window's width below the latest
# register, and the passes. make clock-check's target is 0.40 ns. The passes time the
# new buffers' nets on placement estimates: trial T17's balance planned 0.364 ns with a
# 0.37 ns window, and its routed database read 0.380 ns, so the window keeps 0.04 ns.
set eco_balance_window 0.36
set eco_balance_passes 3
