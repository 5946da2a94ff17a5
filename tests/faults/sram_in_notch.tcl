# deliberate test bug: moves one SRAM into the front end's keep-out band of the placed database
set results build/flow/results/ihp-sg13g2/mookaite_chip/base
read_db $results/3_place.odb
set block [ord::get_db_block]
set frontend [$block findInst u_frontend]
set sram [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] *u_ram0_low*] 0]
set inst [$block findInst $sram]
set box [$frontend getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [$box xMin] [expr { [$box yMin] - 30000 }]
write_db $results/3_place.odb
exit
