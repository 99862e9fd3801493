# Tympanum-CDA post-route ECO settings

# The extraction that the ECO times is nominal, and sign-off takes its capacitance
# times 1.12 at the slow corner and 0.88 at the fast one.
set eco_setup_margin 0.15
set eco_hold_margin 0.10

# Registers that launch on the falling edge of clk in capture mode: the divided
# clock's falling-edge port register and the scan lock-up latches.
set capture_half_period_registers {
  {u_core.u_tx_port.tx_ready_q$_DFF_NN0_}
  scan_lockup_*
}

# Delay cells on the divided clock's scan inputs, each pin with its cell. The scan
# input of tx_ready_q, fed from the reset synchronizer on clk, missed hold by
# 0.68 ns at the slow corner and 0.27 ns at the fast one (sign-off, run R4), where a
# dlygate4sd3 adds about 0.65 ns at the slow corner.
set eco_hold_delay_pins {
  {u_core.u_tx_port.tx_ready_q$_DFF_NN0_/SCD} sg13g2_dlygate4sd3_1
}
