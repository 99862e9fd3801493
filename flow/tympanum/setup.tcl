# Tympanum-CDA block settings

set design_top tympanum
set core_module tympanum_core
set clock_period_ns 7.512

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set pad_lefs [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]

set sram_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set sram_lefs {}
set sram_slow_libs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
  lappend sram_slow_libs $platform_dir/lib/${master}_slow_1p08V_125C.lib
}

set cell_slow_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set pad_slow_lib $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# The kit bars its clock gates and the large reset flop from mapping. Pads are barred
# as well, or ABC uses input pads as buffers.
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_IOPad*
}

set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell {sg13g2_tielo L_LO}

# pad ring
set pad_order_file flow/tympanum/pad_order.csv
set pad_depth 180.0
set supply_pad_filler 10.0
set bondpad_size 70.0
set sealring_offset 70.0
set io_filler_cells {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}

# core outline
set site_width 0.48
set row_height 3.78
# The SRAM rows and the middle channel take 2,505 um, and a passage of 19.68 um
# east of the rows carries the report step's buses round row B into the south
# band (run G3).
set core_width 2524.8
set core_utilization 0.52
# Standard-cell area as placed (scan flops, tie cells and repair buffers in),
# measured on run P9 of runs/runs.csv. It sets the outline at RTL freeze.
set cell_area_um2 701961.0
# Room between the pad ring and the core for the core supply ring.
set core_margin 40.0

# macro placement
set macro_pair_gap 4.8
set east_passage 19.68
set macro_halo 10.0
# Row B leaves the south band just the coefficient and report memories and the
# port logic, so that the lanes' logic stays between the rows (runs G1, G2).
set lane_band_height 640.0
set channel_blockage_density 30

# routing
set signal_layers Metal1-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# test
set scan_chains 8

# scan
set scan_in_pad_format u_pad_rx_data_%d
set scan_out_mux_format u_scan_mux_%d.u_mux
set scan_enable_pad u_pad_scan_en
set scan_enable_fanout 8
# The shift and capture constraints time the tree, and in capture it has about 5 ns
# from the pad at the slow corner. Leaves of sg13g2_buf_1 took 1.8 ns into 0.34 pF
# with 2.1 ns of slew on trial T22's placement.
set scan_enable_buffers {sg13g2_buf_4 sg13g2_buf_4}
set scan_head_clock_source u_core.u_clock_reset.u_rx_clock_mux.u_mux
set scan_lockup_cell sg13g2_dllrq_1
set scan_synchronizer_first_stages {*.u_sync.stage_q*}
set scan_band_width 300.0
set scan_untangle_window 50

# placement
set place_density 0.60
