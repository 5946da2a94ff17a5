# Release 1.2: the functional ECO (back-channel done interrupt and revision
# register) made on release 1.1's routed database. It shares every setting of
# release 1.1's sign-off but its design, its files and the frozen start.
include = ["signoff/mookaite_chip.limits.toml", "signoff/mookaite_chip.common.toml"]
design = "eco/backchannel_done/design.json"

patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/mookaite_chip/backchannel_done/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mookaite_chip/backchannel_done/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mookaite_chip/backchannel_done/6_final.gds"
