include = ["signoff/mookaite_chip.limits.toml", "signoff/mookaite_chip.common.toml"]
design = "design.json"

patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/mookaite_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.gds"

# revision 3.0's power and margin targets
# core power at the slow corner, where sign-off's power analysis runs: the
# typical corner's 52.0 mW scaled by R89's slow over R84's typical figure
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw - macro_power_mw"
max = 42.8

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.2

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_capture_slow_1p08V_125C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.05
