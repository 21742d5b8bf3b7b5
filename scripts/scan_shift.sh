#!/usr/bin/env bash
# Shifts patterns through every scan chain of a netlist and checks each arrives after exactly the chain's length
# usage: scripts/scan_shift.sh NETLIST CHAINS   (CHAINS: the chains file of the stitching, or any log with its summary lines)
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
    echo "usage: scripts/scan_shift.sh NETLIST CHAINS"
    exit 2
fi
netlist=$1
stitch_log=$2
for file in "$netlist" "$stitch_log"; do
    if [ ! -s "$file" ]; then
        echo "FAIL scan_shift: $file does not exist"
        exit 2
    fi
done

# Chain lengths as the stitching recorded them
lengths=$(sed -n 's/^scan_stitch: chain \([0-9]*\): \([0-9]*\) flops, [0-9]* lock-up latches$/\1 \2/p' "$stitch_log")
if [ "$(echo "$lengths" | grep -c .)" -ne 8 ] || [ "$(echo "$lengths" | cut -d' ' -f1 | sort -n | tr '\n' ' ')" != "0 1 2 3 4 5 6 7 " ]; then
    echo "FAIL scan_shift: $stitch_log does not give the lengths of chains 0 to 7"
    exit 2
fi
total=$(echo "$lengths" | awk '{sum += $2} END {print sum}')
recorded=$(sed -n 's/^scan_stitch: \([0-9]*\) flops in 8 chains.*/\1/p' "$stitch_log")
scan_flops=$(grep -c -E '^ *sky130_fd_sc_hd__s(e)?df[a-z]*_[0-9]+ ' "$netlist")
if [ "$total" != "$recorded" ] || [ "$total" != "$scan_flops" ]; then
    echo "FAIL scan_shift: the chains hold $total flops, the log's total is ${recorded:-missing}, the netlist has $scan_flops scan flops"
    exit 2
fi
plusargs=$(echo "$lengths" | awk '{printf "+length%s=%s ", $1, $2}')
echo "scan_shift: $total flops in 8 chains of $(echo "$lengths" | cut -d' ' -f2 | tr '\n' ' ')from $stitch_log"

out=${OUT:-build/checks/scan}
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$out"
list=$out/scan_shift.f
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY=#0.1"
    echo "$netlist"
    for sram in sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
        echo "$kit/sky130_sram_macros/verilog/$sram.v"
    done
    echo "-v $kit/sky130_fd_sc_hd/verilog/primitives.v"
    echo "-v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
    echo "tests/scan/tb_scan_shift.sv"
} > "$list"

log=$out/scan_shift.log
# shellcheck disable=SC2086
tools/four_state.sh "$log" tb_scan_shift "$list" $plusargs > /dev/null
status=$?
grep -E '^(PASS|FAIL) chain' "$log"
if [ $status -eq 0 ] && grep -q '^SCAN_SHIFT PASS' "$log" && [ "$(grep -c '^PASS chain' "$log")" -eq 8 ]; then
    echo "PASS scan_shift: every chain of $netlist shifts 0s, 1s and alternating bits in exactly its length ($log)"
    exit 0
fi
if grep -q 'SCAN_SHIFT FAIL' "$log"; then
    echo "FAIL scan_shift: $(grep -c '^FAIL chain [0-9]*: [0-9]* of' "$log") chains miss ($log)"
    exit 1
fi
echo "FAIL scan_shift: the simulation did not finish (exit $status, $log)"
tail -5 "$log"
exit 2
