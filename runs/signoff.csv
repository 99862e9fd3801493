name,figure,value
tympanum,bench_correlator_cycles,2080
tympanum,cell_area_um2,783004
tympanum,core_area_um2,2.69134e+06
tympanum,die_area_um2,5.8053e+06
tympanum,excepted_endpoints,13144
tympanum,exceptions,16
tympanum,hold_slack_ns,0.059783
tympanum,max_delays_ns,22.536
tympanum,multicycles,3
tympanum,period_ns,7.512
tympanum,power_mw,36.0149
tympanum,setup_slack_ns,-0.629919
tympanum,synth_cells,36722
tympanum,timed_endpoints,51001
tympanum,wire_length_um,2.88999e+06
