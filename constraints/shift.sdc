# Tympanum-CDA scan shift

# clk
# In test mode every flop runs on clk, through the bypass muxes where the
# receiver and the output port have clocks of their own in functional use.
create_clock -name clk -period 40.0 [get_ports clk]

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

# Scan inputs and other input pins
set tester_inputs [get_ports {rx_data[*] rx_valid rx_sop tx_ready}]
set_input_delay -clock clk -max 15.0 $tester_inputs
set_input_delay -clock clk -min 5.0 $tester_inputs

# scan_en
# The tester moves scan_en at least 1 ns after a clk edge and at least 10 ns before
# the next one, so its rise after a capture pulse reaches every scan flop and clock
# gate before the first shift edge.
set_input_delay -clock clk -max 30.0 [get_ports scan_en]
set_input_delay -clock clk -min 1.0 [get_ports scan_en]

# Scan outputs and other output pins
set tester_outputs [get_ports {tx_data[*] tx_valid tx_sop}]
set_output_delay -clock clk -max 20.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
# scan_en rises at least 10 ns before a shift edge, and the outputs are strobed 20 ns
# after that edge, so its path through the scan output multiplexers has a second
# period. The scan simulation's tester asserts the window (make scan-sim).
set_multicycle_path 2 -setup -from [get_ports scan_en] -to $tester_outputs
# Its hold check stays on the launching edge.
set_multicycle_path 1 -hold -from [get_ports scan_en] -to $tester_outputs

# Asynchronous pins
source [file join [file dirname [info script]] asynchronous.tcl]
