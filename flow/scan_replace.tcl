# scan flops go in before the grid, because scan_replace fails once it exists
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace
