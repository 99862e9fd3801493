name,figure,value
tympanum,bench_correlator_cycles,2080
tympanum,cell_area_um2,772325
tympanum,core_area_um2,2.69134e+06
tympanum,die_area_um2,5.8053e+06
tympanum,excepted_endpoints,13156
tympanum,exceptions,16
tympanum,hold_slack_ns,0.039911
tympanum,max_delays_ns,22.536
tympanum,multicycles,3
tympanum,period_ns,7.512
tympanum,power_mw,35.795
tympanum,setup_slack_ns,-1.60839
tympanum,synth_cells,36722
tympanum,timed_endpoints,51007
tympanum,wire_length_um,2.86578e+06
