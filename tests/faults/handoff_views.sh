#!/bin/bash
# usage: HANDOFF_LEFS=... HANDOFF_LIBERTY=... tests/faults/handoff_views.sh HANDOFF_DIR SCRATCH
# every read-back check must fail on one damaged copy of a good view
views=$1
scratch=$2
reference=$views/logs/reference.txt
python_klayout=${PYTHON_EXE:-python3}

if [ ! -s "$reference" ] || [ ! -s "$views/MANIFEST.txt" ]; then
    echo "handoff faults: FAIL no built views with a manifest in $views"
    exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"

checked=0
missed=0

# a case passes when its check exits nonzero, says FAIL and names the damage
expect_failure() {
    local name=$1
    local cause=$2
    shift 2
    local log=$scratch/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    checked=$((checked + 1))
    if [ $status -ne 0 ] && grep -q 'check: FAIL' "$log" && grep -q -F "$cause" "$log"; then
        echo "handoff faults: $name rejected: $(grep -m 1 -F "$cause" "$log")"
    else
        echo "handoff faults: FAIL $name was accepted (exit $status)"
        tail -n 5 "$log"
        missed=$((missed + 1))
    fi
}

check_session=(openroad -threads 2 -no_init -exit scripts/handoff_check.tcl)

# gds cut off after its first megabyte
head -c 1000000 "$views/mookaite_chip.gds" > "$scratch/truncated.gds"
expect_failure gds_truncated "cannot be read" "$python_klayout" scripts/handoff_gds_check.py "$scratch/truncated.gds" mookaite_chip "$reference"

# abstract without the pin of avdd[0]
awk '/^  PIN avdd\[0\]$/ { skip = 1 } !skip { print } /^  END avdd\[0\]$/ { skip = 0 }' \
    "$views/mookaite_chip.lef" > "$scratch/pin_missing.lef"
expect_failure lef_pin_missing "pin avdd[0] of mookaite_chip is missing" env CHECK=lef FILE="$scratch/pin_missing.lef" REFERENCE="$reference" \
    CELL=mookaite_chip LEFS="$HANDOFF_LEFS" "${check_session[@]}"

# timing model with irq renamed
sed 's/pin("irq")/pin("irq_out")/' "$views/mookaite_chip_slow.lib" > "$scratch/pin_renamed.lib"
expect_failure liberty_pin_renamed "pin irq_out is not in the database" env CHECK=liberty FILE="$scratch/pin_renamed.lib" REFERENCE="$reference" \
    CELL=mookaite_chip LEFS="$HANDOFF_LEFS" "${check_session[@]}"

# netlist cut off halfway through its instances
lines=$(wc -l < "$views/mookaite_chip.v")
head -n $((lines / 2)) "$views/mookaite_chip.v" > "$scratch/truncated.v"
expect_failure netlist_truncated "truncated.v cannot be read" env CHECK=netlist INSTANCES=logic FILE="$scratch/truncated.v" \
    REFERENCE="$reference" CELL=mookaite_chip LEFS="$HANDOFF_LEFS" "${check_session[@]}"

# netlist with one port's instance removed (the irq pad cell)
awk '/^ sg13g2_IOPadOut4mA u_pad_irq / { skip = 1 } !skip { print } skip && /\);$/ { skip = 0 }' \
    "$views/mookaite_chip.v" > "$scratch/instance_missing.v"
expect_failure netlist_instance_missing "instances, the database has" env CHECK=netlist INSTANCES=logic FILE="$scratch/instance_missing.v" \
    REFERENCE="$reference" CELL=mookaite_chip LEFS="$HANDOFF_LEFS" "${check_session[@]}"

# parasitics cut off at three fifths, at a line end
lines=$(wc -l < "$views/mookaite_chip.spef")
head -n $((lines * 3 / 5)) "$views/mookaite_chip.spef" > "$scratch/truncated.spef"
expect_failure spef_truncated "the file ends inside net" env CHECK=spef FILE="$scratch/truncated.spef" NETLIST="$views/mookaite_chip.v" \
    REFERENCE="$reference" CELL=mookaite_chip LEFS="$HANDOFF_LEFS" "${check_session[@]}"

# constraints with the word clock on a pin that does not exist
sed 's#u_frontend/word_clk#u_frontend/word_clock#' "$views/mookaite_chip_func.sdc" > "$scratch/clock_pin.sdc"
expect_failure sdc_clock_pin "u_frontend/word_clock' not found" env CHECK=sdc FILE="$scratch/clock_pin.sdc" NETLIST="$views/mookaite_chip.v" \
    LIBERTY="$HANDOFF_LIBERTY" REFERENCE="$reference" CELL=mookaite_chip LEFS="$HANDOFF_LEFS" "${check_session[@]}"

# constraints that leave the forwarded clock ideal
sed 's/^set_propagated_clock \[all_clocks\]$/set_propagated_clock [get_clocks {word_clk out_clk spi_clk ref_clk}]/' \
    "$views/mookaite_chip_func.sdc" > "$scratch/clock_ideal.sdc"
expect_failure sdc_clock_ideal "clock out_fwd_clk is ideal" env CHECK=sdc FILE="$scratch/clock_ideal.sdc" NETLIST="$views/mookaite_chip.v" \
    LIBERTY="$HANDOFF_LIBERTY" REFERENCE="$reference" CELL=mookaite_chip LEFS="$HANDOFF_LEFS" "${check_session[@]}"

# the functional constraints as the flow reads them, with the clock tree's switch unresolved
cp constraints/func.sdc "$scratch/switch_unresolved.sdc"
expect_failure sdc_switch_unresolved "clock word_clk is ideal" env CHECK=sdc FILE="$scratch/switch_unresolved.sdc" NETLIST="$views/mookaite_chip.v" \
    LIBERTY="$HANDOFF_LIBERTY" REFERENCE="$reference" CELL=mookaite_chip LEFS="$HANDOFF_LEFS" "${check_session[@]}"

# front end's model with a port that the LEF does not have
sed 's/^  input wire ref_clk,$/  input wire spare,\n  input wire ref_clk,/' "$views/coax_frontend_model.sv" > "$scratch/port_added.sv"
expect_failure model_port_added "port spare is not in the front end's LEF" python3 scripts/handoff_model_check.py "$scratch/port_added.sv" "$reference" \
    "$scratch/model" "$views/mookaite_model.sv" "$views/frontend_stimulus_pkg.sv"

# front end's model with the error bus one bit wider than the LEF's
sed 's/^  output logic \[3:0\] error,$/  output logic [4:0] error,/' "$views/coax_frontend_model.sv" > "$scratch/port_wider.sv"
expect_failure model_port_wider "port error is [4:0]" python3 scripts/handoff_model_check.py "$scratch/port_wider.sv" "$reference" \
    "$scratch/model_wider" "$views/mookaite_model.sv" "$views/frontend_stimulus_pkg.sv"

# the pad list of run R09 without lead 27 (vdd_0), committed as a case
expect_failure pad_list_lead_missing "lead 27 is missing" tclsh scripts/pad_list_check.tcl tests/cases/pad_list_lead_missing.csv

if [ $missed -gt 0 ]; then
    echo "handoff faults: FAIL $missed of $checked damaged views accepted"
    exit 1
fi
echo "handoff faults: PASS all $checked damaged views rejected"
