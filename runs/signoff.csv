name,figure,value
tympanum,bench_correlator_cycles,2080
tympanum,cell_area_um2,774331
tympanum,core_area_um2,2.71042e+06
tympanum,die_area_um2,5.83126e+06
tympanum,excepted_endpoints,13178
tympanum,exceptions,18
tympanum,hold_slack_ns,0.049385
tympanum,max_delays_ns,22.536
tympanum,multicycles,8
tympanum,period_ns,7.512
tympanum,power_mw,31.9425
tympanum,setup_slack_ns,0.29558
tympanum,synth_cells,36692
tympanum,timed_endpoints,65139
tympanum,wire_length_um,2.85869e+06
tympanum_revb,bench_correlator_cycles,2080
tympanum_revb,cell_area_um2,777044
tympanum_revb,core_area_um2,2.71042e+06
tympanum_revb,die_area_um2,5.83126e+06
tympanum_revb,excepted_endpoints,13178
tympanum_revb,exceptions,18
tympanum_revb,hold_slack_ns,0.050378
tympanum_revb,max_delays_ns,22.536
tympanum_revb,multicycles,8
tympanum_revb,period_ns,7.512
tympanum_revb,power_mw,31.9528
tympanum_revb,setup_slack_ns,0.28449
tympanum_revb,synth_cells,36789
tympanum_revb,timed_endpoints,65139
tympanum_revb,wire_length_um,2.8799e+06
