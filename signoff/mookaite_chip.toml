include = ["signoff/mookaite_chip.limits.toml", "signoff/mookaite_chip.common.toml"]
design = "design.json"

patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/mookaite_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.gds"
