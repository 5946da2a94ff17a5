name,figure,value
mookaite_chip,bench_output_mpix_per_s,172.1
mookaite_chip,cell_area_um2,696082
mookaite_chip,core_area_um2,3.63852e+06
mookaite_chip,die_area_um2,6.7081e+06
mookaite_chip,excepted_endpoints,26810
mookaite_chip,exceptions,43
mookaite_chip,hold_slack_ns,0.032761
mookaite_chip,max_delays_ns,97.39
mookaite_chip,period_ns,17.391
mookaite_chip,power_mw,242.8
mookaite_chip,setup_slack_ns,0.560016
mookaite_chip,synth_cells,38879
mookaite_chip,timed_endpoints,44926
mookaite_chip,wire_length_um,2.12098e+06
mookaite_chip_metal,bench_output_mpix_per_s,172.1
mookaite_chip_metal,cell_area_um2,696082
mookaite_chip_metal,core_area_um2,3.63852e+06
mookaite_chip_metal,die_area_um2,6.7081e+06
mookaite_chip_metal,excepted_endpoints,26817
mookaite_chip_metal,exceptions,43
mookaite_chip_metal,hold_slack_ns,0.032761
mookaite_chip_metal,max_delays_ns,97.39
mookaite_chip_metal,period_ns,17.391
mookaite_chip_metal,power_mw,242.813
mookaite_chip_metal,setup_slack_ns,0.560016
mookaite_chip_metal,synth_cells,38926
mookaite_chip_metal,timed_endpoints,44935
mookaite_chip_metal,wire_length_um,2.12584e+06
