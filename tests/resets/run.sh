#!/usr/bin/env bash
# Runs the top-level testbench's reset runs under the edge monitors of tb_reset_edges.sv in
# Verilator; a run passes with the bench's own pass line and the monitors' pass line.
set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/resets}
runs=${RUNS:-"fe_reset core_reset reg_reset resets_min"}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
models=tests/models
mkdir -p "$out"

files="$(ls rtl/*.sv) $sram/sky130_sram_2kbyte_1rw1r_32x512_8.v
  $sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v $sram/sky130_sram_1kbyte_1rw1r_32x256_8.v
  $models/sky130_fd_sc_hd__sdlclkp_4.v $models/sky130_fd_sc_hd__mux2_4.v
  tb/ace_tb.sv tests/resets/tb_reset_edges.sv"

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN --top tb_reset_edges -Mdir "$out/obj" $files > "$out/build.log" 2>&1; then
  echo "miss: the reset edge testbench does not build ($out/build.log)"
  exit 1
fi

passed=0
failed=0
for run in $runs; do
  log=$out/$run.log
  "$out/obj/Vtb_reset_edges" +test="$run" +period_ns=9.775 > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log" && grep -q "^RESET EDGES PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "pass: $run, $(grep '^RESET EDGES PASS' "$log" | cut -d: -f2-)"
  else
    failed=$((failed + 1))
    echo "miss: $run ($log)"
    grep -E "EDGE MISS|BENCH FAIL|RESET EDGES FAIL" "$log" | head -6
  fi
done

echo "reset edges: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
