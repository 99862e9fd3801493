# Tympanum-CDA scan capture

# clk
# In test mode every flop runs on clk, through the bypass muxes where the
# receiver and the output port have clocks of their own in functional use.
# Capture runs at the functional period.
create_clock -name clk -period 7.512 [get_ports clk]

# tx_clk
# The forwarded clock leaves the chip as the inverse of clk in test mode. It is
# declared so that its port counts as a clock output, and no budget refers to it.
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 1 -invert [get_ports tx_clk]

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test pins
# Test mode puts clk on both clock muxes and rst_n straight onto every flop.
set_case_analysis 1 [get_ports test_mode]

# Board
source [file join [file dirname [info script]] board.tcl]

# Input pins
# In test mode tx_ready's register takes the rising edge of clk through its own
# bypass mux, as every other flop does, so the tester times tx_ready from that
# edge with the other inputs.
set tester_inputs [get_ports {rx_data[*] rx_valid rx_sop tx_ready}]
set_input_delay -clock clk -max 6.0 $tester_inputs
set_input_delay -clock clk -min 4.0 $tester_inputs

# scan_en
# The tester moves scan_en at least 1 ns after a clk edge and at least 5 ns before
# the next one, so its fall reaches every scan flop and clock gate before the
# capture pulse.
set_input_delay -clock clk -max 2.512 [get_ports scan_en]
set_input_delay -clock clk -min 1.0 [get_ports scan_en]

# Output pins
set tester_outputs [get_ports {tx_data[*] tx_valid tx_sop}]
set_output_delay -clock clk -max 5.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
# The tester strobes the outputs only after the last capture pulse, and the
# next clk edge is a shift edge at least 20 ns later. The 30 mA pads take
# about 4 ns into the board load, so the strobe waits for a second period.
# The scan simulation's tester asserts both rules (make scan-sim).
set_multicycle_path 2 -setup -to $tester_outputs
# The hold check stays on the launching edge.
set_multicycle_path 1 -hold -to $tester_outputs
# scan_en falls at least 5 ns before the capture edge, a period before the edge
# that the functional data leave on, so its path through the scan output
# multiplexers has a third period. The scan simulation's tester asserts the window
# and the strobe (make scan-sim).
set_multicycle_path 3 -setup -from [get_ports scan_en] -to $tester_outputs
# Its hold check stays on the launching edge.
set_multicycle_path 2 -hold -from [get_ports scan_en] -to $tester_outputs

# Asynchronous pins
source [file join [file dirname [info script]] asynchronous.tcl]
