name,figure,value
tympanum,bench_correlator_cycles,2080
tympanum,cell_area_um2,774246
tympanum,core_area_um2,2.71042e+06
tympanum,die_area_um2,5.83126e+06
tympanum,excepted_endpoints,13178
tympanum,exceptions,18
tympanum,hold_slack_ns,0.057354
tympanum,max_delays_ns,22.536
tympanum,multicycles,8
tympanum,period_ns,7.512
tympanum,power_mw,31.9518
tympanum,setup_slack_ns,0.274426
tympanum,synth_cells,36692
tympanum,timed_endpoints,65139
tympanum,wire_length_um,2.85555e+06
tympanum_revb,bench_correlator_cycles,2080
tympanum_revb,cell_area_um2,776966
tympanum_revb,core_area_um2,2.71042e+06
tympanum_revb,die_area_um2,5.83126e+06
tympanum_revb,excepted_endpoints,13178
tympanum_revb,exceptions,18
tympanum_revb,hold_slack_ns,0.057469
tympanum_revb,max_delays_ns,22.536
tympanum_revb,multicycles,8
tympanum_revb,period_ns,7.512
tympanum_revb,power_mw,31.9614
tympanum_revb,setup_slack_ns,0.274463
tympanum_revb,synth_cells,36789
tympanum_revb,timed_endpoints,65139
tympanum_revb,wire_length_um,2.87675e+06
