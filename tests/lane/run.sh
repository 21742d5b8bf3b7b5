#!/bin/bash
# Builds the lane testbench in Verilator and runs it on every lane case
set -u
shopt -s nullglob
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/lane/sim
cases=$root/tests/cases/lane
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out"

# The kit's macro model prints every access unless VERBOSE is 0, and
# Verilator cannot reach it with a defparam, so a quiet copy is made here.
quiet=$out/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$quiet"
grep -q 'parameter VERBOSE = 0 ;' "$quiet" || { echo "lane: cannot quieten the macro model"; exit 1; }

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
  --top-module lane_tb -Mdir "$out/obj" -o lane_tb \
  "$root"/rtl/lane*.sv "$root/rtl/sram_512x32.sv" "$root/rtl/clock_gate.sv" \
  "$root/tests/models/sky130_fd_sc_hd__sdlclkp_4.v" \
  "$quiet" \
  "$root/tests/lane/lane_tb.sv" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$out/build.log"
  echo "lane: build failed"
  exit 1
fi

passed=0
failed=0
for dir in "$cases"/*/; do
  name=$(basename "$dir")
  log=$out/$name.log
  "$out/obj/lane_tb" +case="${dir%/}" +verilator+seed+1 > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|spectrum|lane [01] hyp)' "$log" | head -20
  if [ $status -eq 0 ] && grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    passed=$((passed + 1))
  else
    echo "FAIL $name (log in $log)"
    failed=$((failed + 1))
  fi
done
if [ $((passed + failed)) -eq 0 ]; then
  echo "lane: no cases found in $cases"
  exit 1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
