name,figure,value
mookaite_chip,bench_output_mpix_per_s,172.1
mookaite_chip,cell_area_um2,678134
mookaite_chip,core_area_um2,3.63852e+06
mookaite_chip,core_power_mw,41.5993
mookaite_chip,die_area_um2,6.7081e+06
mookaite_chip,excepted_endpoints,27707
mookaite_chip,exceptions,43
mookaite_chip,hold_slack_ns,0.078632
mookaite_chip,max_delays_ns,97.39
mookaite_chip,period_ns,17.391
mookaite_chip,power_mw,188.914
mookaite_chip,setup_slack_ns,0.317358
mookaite_chip,synth_cells,38855
mookaite_chip,timed_endpoints,46598
mookaite_chip,wire_length_um,2.11182e+06
