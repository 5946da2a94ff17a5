# registers whose next state the ECO changes or adds
u_core.irq
u_core.u_register_file.read_data
u_core.u_register_file.busy_seen
u_core.u_register_file.bc_done
u_core.u_register_file.bc_done_enable
