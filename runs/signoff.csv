name,figure,value
mookaite_chip,bench_output_mpix_per_s,172.1
mookaite_chip,cell_area_um2,664023
mookaite_chip,core_area_um2,3.63852e+06
mookaite_chip,die_area_um2,6.7081e+06
mookaite_chip,excepted_endpoints,26688
mookaite_chip,exceptions,43
mookaite_chip,hold_slack_ns,0.050943
mookaite_chip,max_delays_ns,97.39
mookaite_chip,period_ns,17.391
mookaite_chip,power_mw,242.199
mookaite_chip,setup_slack_ns,0.231737
mookaite_chip,synth_cells,38684
mookaite_chip,timed_endpoints,44795
mookaite_chip,wire_length_um,2.00446e+06
mookaite_chip_eco,bench_output_mpix_per_s,172.1
mookaite_chip_eco,cell_area_um2,667117
mookaite_chip_eco,core_area_um2,3.63852e+06
mookaite_chip_eco,die_area_um2,6.7081e+06
mookaite_chip_eco,excepted_endpoints,26764
mookaite_chip_eco,exceptions,43
mookaite_chip_eco,hold_slack_ns,0.050943
mookaite_chip_eco,max_delays_ns,97.39
mookaite_chip_eco,period_ns,17.391
mookaite_chip_eco,power_mw,242.299
mookaite_chip_eco,setup_slack_ns,0.227079
mookaite_chip_eco,synth_cells,38850
mookaite_chip_eco,timed_endpoints,44903
mookaite_chip_eco,wire_length_um,2.03696e+06
