#!/usr/bin/env bash
# Checks in a four-state simulation that reg_ack, res_valid and scan_out are 0 or 1 after the minimum resets
# usage: scripts/reset_unknowns.sh DESIGN...   where DESIGN is "rtl" or a gate-level netlist of ace
set -u
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
    echo "usage: scripts/reset_unknowns.sh rtl|NETLIST..."
    exit 2
fi

out=${OUT:-build/checks/four_state}
kit=$PDK_ROOT/sky130A/libs.ref
srams="sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8"
mkdir -p "$out"
misses=0

for design in "$@"; do
    if [ "$design" = rtl ]; then
        name=rtl
        sources=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || {
            echo "FAIL four_state: no RTL file list in design.json"
            exit 2
        }
    elif [ -s "$design" ]; then
        name=$(basename "$design" .v)
        sources=$design
    else
        echo "FAIL four_state: $design does not exist"
        exit 2
    fi

    # Kit cell models: flops and latches get a small delay so that a zero-delay clock tree can't race them
    list=$out/$name.f
    {
        echo "+define+FUNCTIONAL"
        echo "+define+UNIT_DELAY=#0.1"
        echo "$sources"
        for sram in $srams; do
            echo "$kit/sky130_sram_macros/verilog/$sram.v"
        done
        echo "-v $kit/sky130_fd_sc_hd/verilog/primitives.v"
        echo "-v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
        echo "tests/four_state/tb_four_state.sv"
    } > "$list"

    log=$out/$name.log
    tools/four_state.sh "$log" tb_four_state "$list" > /dev/null
    status=$?
    grep -E '^(FAIL|four_state:)' "$log" | sed -e "s|^FAIL |FAIL $name: |" -e "s|^four_state:|$name:|"
    if [ $status -eq 0 ] && grep -q '^FOUR_STATE PASS' "$log"; then
        echo "PASS four_state: $name has no unknown control output after the resets ($log)"
    elif grep -q 'FOUR_STATE FAIL' "$log"; then
        echo "FAIL four_state: $name has unknown control outputs after the resets ($log)"
        misses=$((misses + 1))
    else
        echo "FAIL four_state: the simulation of $name did not finish (exit $status, $log)"
        tail -5 "$log"
        exit 2
    fi
done

[ $misses -eq 0 ] || exit 1
