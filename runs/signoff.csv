name,figure,value
tympanum,bench_correlator_cycles,2080
tympanum,cell_area_um2,765791
tympanum,core_area_um2,2.71042e+06
tympanum,die_area_um2,5.83126e+06
tympanum,excepted_endpoints,13152
tympanum,exceptions,16
tympanum,hold_slack_ns,0.085281
tympanum,max_delays_ns,22.536
tympanum,multicycles,3
tympanum,period_ns,7.512
tympanum,power_mw,31.4256
tympanum,setup_slack_ns,0.248392
tympanum,synth_cells,36729
tympanum,timed_endpoints,51479
tympanum,wire_length_um,2.85581e+06
tympanum_revb,bench_correlator_cycles,2080
tympanum_revb,cell_area_um2,768779
tympanum_revb,core_area_um2,2.71042e+06
tympanum_revb,die_area_um2,5.83126e+06
tympanum_revb,excepted_endpoints,13152
tympanum_revb,exceptions,16
tympanum_revb,hold_slack_ns,0.068271
tympanum_revb,max_delays_ns,22.536
tympanum_revb,multicycles,3
tympanum_revb,period_ns,7.512
tympanum_revb,power_mw,31.4378
tympanum_revb,setup_slack_ns,0.248255
tympanum_revb,synth_cells,36872
tympanum_revb,timed_endpoints,51479
tympanum_revb,wire_length_um,2.88691e+06
