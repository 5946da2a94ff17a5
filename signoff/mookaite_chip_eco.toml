# Release 1.2: the functional ECO (back-channel done interrupt and revision
# register) made on release 1.1's routed database. It shares every setting of
# release 1.1's sign-off but its design, its files and the frozen start.
include = ["signoff/mookaite_chip.limits.toml", "signoff/mookaite_chip.common.toml", "signoff/mookaite_chip_eco.frozen.toml"]
design = "eco/backchannel_done/design.json"

patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/mookaite_chip/backchannel_done/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mookaite_chip/backchannel_done/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mookaite_chip/backchannel_done/6_final.gds"

# Release 1.1's final database is the start. Ports, pins, outline, the place
# of every start cell, the clock tree and the two top metals with their vias,
# which hold the power grid, stay as they are, so that those masks are reused.
[frozen]
start = "build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "functional ECO on release 1.1's routed database: the twelve new registers are new sinks of the word clock's tree, and the cells of the old read-data and interrupt cones are swept, as eco/frozen_except.py lists them from the edit's log"

# the synthesized estimate is the patched netlist's cones: 540 logic cells and
# 12 registers (eco/cones.tcl)
[[goal]]
figure = "cells_added"
max = 1104

[[goal]]
figure = "cells_moved"
max = 0

# the swept cones are of the copied cones' size, and each copied cell has
# about three nets, some of whose neighbours the router rewires too
[[goal]]
figure = "cells_removed"
max = 1104

[[goal]]
figure = "nets_rerouted"
max = 2760
