# Release 2.1: the back-channel control register (eco/bc_control/) as a
# metal-only change on revision 2.0's routed database. It shares every
# setting of the chip's sign-off but its design, its files and the frozen
# start; the design file lists the patched sources and bench, so that the
# function checks judge release 2.1 itself. The paths follow the make
# variables METAL_RESULTS and METAL_START through -D results and -D start.
include = ["signoff/mookaite_chip.limits.toml", "signoff/mookaite_chip.common.toml"]
design = "eco/bc_control/design.json"

patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/mookaite_chip/bc_control"
start = "build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Revision 2.0's final database is the start. Every cell stays as it is and
# where it is, fill too, and so do ports, pins and outline, so that every
# layer below Metal1 is reused; the two top metals and their vias, which hold
# the power grid and no signal, stay as well.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "metal-only change on revision 2.0's routed database: spare cells of the islands and the REVISION tie cells are reconnected on Metal1 to Metal5, and only the nets whose pins changed are routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[[fault]]
name = "metal_held_wire_moved"
build = "openroad -no_init -exit eco/metal/faults/held_wire_moved.tcl"
command = "env METAL_START=build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb METAL_FINAL=build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/6_final.odb METAL_REROUTED=build/metal/bc_control/edit/rerouted.txt openroad -no_init -exit eco/metal/compare.tcl"
says = "metal compare: FAIL"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/6_final.odb", "build/metal/bc_control/edit/rerouted.txt"]

[[fault]]
name = "metal_base_layer_shape"
build = "klayout -b -r eco/metal/faults/base_layer_shape.py"
command = "klayout -b -r eco/metal/base_layers.py -rd start=build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.gds -rd final=build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/6_final.gds -rd threads=4"
says = "base layers: FAIL"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.gds", "build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/6_final.gds"]

[[fault]]
name = "metal_unused_spare_flop_on_chain"
build = "openroad -no_init -exit tests/faults/unused_spare_flop_on_chain.tcl"
command = "env PLACED_DB=build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/6_final.odb SYNTH_DB=build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/1_synth.odb METAL_USED_SPARES=build/metal/bc_control/edit/used_spares.txt METAL_START_DB=build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb REVISION_VALUE=0x0201 openroad -no_init -exit scripts/floorplan_check.tcl"
says = "takes SCD from unused spare flop"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/6_final.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/1_synth.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb", "build/metal/bc_control/edit/used_spares.txt"]

[[fault]]
name = "metal_unused_spare_flop_shifts"
build = "openroad -no_init -exit tests/faults/unused_spare_flop_on_chain.tcl"
command = "env METAL_USED_SPARES=build/metal/bc_control/edit/used_spares.txt scripts/scan_shift_check.sh build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/6_final.odb"
says = "is unused but changes"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/6_final.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/1_synth.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb", "build/metal/bc_control/edit/used_spares.txt"]

[[fault]]
name = "metal_used_spare_on_tie"
build = "openroad -no_init -exit tests/faults/used_spare_on_tie.tcl"
command = "env PLACED_DB=build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/6_final.odb SYNTH_DB=build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/1_synth.odb METAL_USED_SPARES=build/metal/bc_control/edit/used_spares.txt METAL_START_DB=build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb REVISION_VALUE=0x0201 openroad -no_init -exit scripts/floorplan_check.tcl"
says = ", the list gives"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/6_final.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/1_synth.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb", "build/metal/bc_control/edit/used_spares.txt"]
