# deliberate test bug: cuts scan chain 2 at its lock-up latch in the placed database
set results build/flow/results/ihp-sg13g2/mookaite_chip/base
read_db $results/3_place.odb
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_2_0]
[$latch findITerm D] disconnect
write_db $results/3_place.odb
exit
