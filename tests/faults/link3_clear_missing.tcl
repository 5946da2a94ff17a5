# deliberate test bug: a change file after release 2.1's that puts link 3's done bit back on its old next state, so that its auto-clear gate drives nothing
set done_pin [metal_find_pin {u_core.u_register_file.bc_done[3]$_DFF_PN0_/D}]
set gate [[metal_driver [$done_pin getNet]] getInst]
move_load [metal_pin_name $done_pin] [[[$gate findITerm A] getNet] getName]
