# fill before routing, so that the router sees the fillers' rails
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
