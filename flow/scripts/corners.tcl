source $::env(BLOCK_SETUP)
set_thread_count $::env(THREADS)

# The clock tree and routing stages repair setup at the slow corner and hold at both,
# so each session holds the slow and the fast views.
define_corners slow fast

# The SRAMs' Liberty gives A_DOUT's max_capacitance in farads against a unit of picofarads,
# which stops the resizer (RSZ-0169). The sessions read a copy in the build folder that
# states the same 64 fF in picofarads, the end of the pin's own delay tables.
proc read_sram_liberty { corner lib } {
  set source [open $lib]
  set text [read $source]
  close $source
  if { [regsub -all {max_capacitance(\s*):(\s*)"6.4e-14"} $text {max_capacitance\1:\2"0.064"} text] == 0 } {
    utl::error FLW 30 "no max_capacitance of 6.4e-14 in $lib"
  }
  file mkdir $::env(RESULT_DIR)/views
  set copy $::env(RESULT_DIR)/views/[file tail $lib]
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  read_liberty -corner $corner $copy
}

# slow corner
read_liberty -corner slow $cell_slow_lib
read_liberty -corner slow $pad_slow_lib
foreach lib $sram_slow_libs {
  read_sram_liberty slow $lib
}

# fast corner
# The SRAMs have no view at -40 C, and their -55 C view stands in.
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach master $sram_masters {
  read_sram_liberty fast $platform_dir/lib/${master}_fast_1p32V_m55C.lib
}

# hold repair
# With both corners loaded, a divided clock takes the slow corner's latency up to its
# divider at the fast corner too, and its captures read about 2 ns shorter than at
# either corner alone. Hold repair stops on such endpoints (RSZ-0064), and where it
# went on it over-repaired: R16's flow put ten delay cells (2.47 ns at the fast corner)
# between the lock-up latch and tx_valid's scan input, which left capture setup 4.6 ns
# short at the slow corner, while the fast corner alone, on sign-off's extraction, reads
# that path at +0.20 ns of hold without them. The skipped clocks' captures are
# therefore left out of the two-corner hold repair; the clock stage repairs them in
# sessions of one corner each (cts_corner.tcl).
# Their launches mix the corners the other way: at the slow corner a divided clock's
# launch takes the fast corner's latency up to its divider. R31's route-stage session
# read clk_div8's lock-up latch scan_lockup_6_5 into a detector's scan data pin at
# +0.70 ns of hold at the slow corner with two sg13g2_dlygate4sd3_1 cells in the path,
# where sign-off, one corner at a time, read +3.54 ns; the two cells (2.24 ns at the
# slow corner) came from the clock and route stages' two-corner repairs, and capture
# setup then missed by 0.141 ns on that path. The skipped clocks' launches are left
# out as well, and the one-corner sessions take them.
proc repair_hold { margin skipped_clocks skipped_pins } {
  # Hold repair stops on a driver whose loads are all dont-touch cells (RSZ-3009), such
  # as the buffers in front of shared SRAM pins, so they are free while it runs.
  set kept [get_cells -quiet sram_input_*]
  if { [llength $kept] > 0 } {
    unset_dont_touch $kept
  }
  if { [llength $skipped_pins] > 0 } {
    set_false_path -hold -to [get_pins $skipped_pins]
  }
  set_false_path -hold -to [get_clocks $skipped_clocks]
  set_false_path -hold -from [get_clocks $skipped_clocks]
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -to [get_clocks $skipped_clocks]
  unset_path_exceptions -hold -from [get_clocks $skipped_clocks]
  if { [llength $skipped_pins] > 0 } {
    unset_path_exceptions -hold -to [get_pins $skipped_pins]
  }
  if { [llength $kept] > 0 } {
    set_dont_touch $kept
  }
}
