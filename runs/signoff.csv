name,figure,value
tympanum,bench_correlator_cycles,2080
tympanum,cell_area_um2,805301
tympanum,core_area_um2,2.71042e+06
tympanum,die_area_um2,5.83126e+06
tympanum,excepted_endpoints,13148
tympanum,exceptions,16
tympanum,hold_slack_ns,0.044745
tympanum,max_delays_ns,22.536
tympanum,multicycles,3
tympanum,period_ns,7.512
tympanum,power_mw,32.7296
tympanum,setup_slack_ns,0.231696
tympanum,synth_cells,36729
tympanum,timed_endpoints,51009
tympanum,wire_length_um,2.90252e+06
tympanum_revb,bench_correlator_cycles,2080
tympanum_revb,cell_area_um2,808283
tympanum_revb,core_area_um2,2.71042e+06
tympanum_revb,die_area_um2,5.83126e+06
tympanum_revb,excepted_endpoints,13148
tympanum_revb,exceptions,16
tympanum_revb,hold_slack_ns,0.043584
tympanum_revb,max_delays_ns,22.536
tympanum_revb,multicycles,3
tympanum_revb,period_ns,7.512
tympanum_revb,power_mw,32.7451
tympanum_revb,setup_slack_ns,0.153211
tympanum_revb,synth_cells,36872
tympanum_revb,timed_endpoints,51009
tympanum_revb,wire_length_um,2.93325e+06
