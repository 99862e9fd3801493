name,figure,value
tympanum,bench_correlator_cycles,2080
tympanum,cell_area_um2,815282
tympanum,core_area_um2,2.71042e+06
tympanum,die_area_um2,5.83126e+06
tympanum,excepted_endpoints,13144
tympanum,exceptions,16
tympanum,hold_slack_ns,0.021903
tympanum,max_delays_ns,22.536
tympanum,multicycles,3
tympanum,period_ns,7.512
tympanum,power_mw,37.2206
tympanum,setup_slack_ns,0.172464
tympanum,synth_cells,36729
tympanum,timed_endpoints,51007
tympanum,wire_length_um,2.88131e+06
tympanum_revb,bench_correlator_cycles,2080
tympanum_revb,cell_area_um2,818287
tympanum_revb,core_area_um2,2.71042e+06
tympanum_revb,die_area_um2,5.83126e+06
tympanum_revb,excepted_endpoints,13144
tympanum_revb,exceptions,16
tympanum_revb,hold_slack_ns,0.021876
tympanum_revb,max_delays_ns,22.536
tympanum_revb,multicycles,3
tympanum_revb,period_ns,7.512
tympanum_revb,power_mw,37.2365
tympanum_revb,setup_slack_ns,0.11495
tympanum_revb,synth_cells,36872
tympanum_revb,timed_endpoints,51007
tympanum_revb,wire_length_um,2.9174e+06
