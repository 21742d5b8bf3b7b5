#!/bin/bash
# Builds the cipher and code builder testbenches in Verilator and runs them
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/cipher/sim
cases=$root/tests/cases/cipher
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out"

passed=0
failed=0

# the model's cases, then boundary cases made by the model here
ls -d "$cases"/job_*/ 2>/dev/null | sed 's:/$::' > "$out/jobs.list"
ls -d "$cases"/chunk_*/ 2>/dev/null | sed 's:/$::' > "$out/chunks.list"
rm -rf "$out/cases"
if python3 "$root/tests/cipher/gen_cases.py" --out "$out/cases" > "$out/cases.log" 2>&1; then
  ls -d "$out"/cases/chunk_*/ | sed 's:/$::' >> "$out/chunks.list"
else
  cat "$out/cases.log"
  echo "FAIL cases: boundary cases not made"
  failed=$((failed + 1))
fi

# build name top sources..
build() {
  local name=$1
  local top=$2
  shift 2
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
    --top-module "$top" -Mdir "$out/$name" -o "$top" "$@" > "$out/$name.build.log" 2>&1
}

# check name log pattern
check() {
  local name=$1
  local log=$2
  grep -E '^(PASS|FAIL|  |longest)' "$log" | head -60
  if grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log" && grep -q ' 0 failed$' "$log"; then
    passed=$((passed + 1))
  else
    echo "FAIL $name (log in $log)"
    failed=$((failed + 1))
  fi
}

if build core tb_cipher_core "$root/rtl/cipher_sbox.sv" "$root/rtl/cipher_core.sv" \
    "$root/tests/cipher/tb_cipher_core.sv"; then
  "$out/core/tb_cipher_core" > "$out/core.log" 2>&1
  check core "$out/core.log"
else
  echo "FAIL core: build (log in $out/core.build.log)"
  failed=$((failed + 1))
fi

if [ ! -s "$out/jobs.list" ]; then
  echo "FAIL job: no job cases in $cases"
  failed=$((failed + 1))
elif build job tb_cipher_job "$root"/rtl/cipher*.sv "$root/rtl/clock_gate.sv" \
    "$root/tests/models/sky130_fd_sc_hd__sdlclkp_4.v" "$root/tests/cipher/tb_cipher_job.sv"; then
  "$out/job/tb_cipher_job" +list="$out/jobs.list" > "$out/job.log" 2>&1
  check job "$out/job.log"
else
  echo "FAIL job: build (log in $out/job.build.log)"
  failed=$((failed + 1))
fi

if [ ! -s "$out/chunks.list" ]; then
  echo "FAIL chunk: no chunk cases in $cases"
  failed=$((failed + 1))
elif build chunk tb_chunk "$root"/rtl/cipher*.sv "$root/rtl/code_builder.sv" "$root/rtl/clock_gate.sv" \
    "$root/rtl/sram_256x32.sv" "$root/tests/models/sky130_fd_sc_hd__sdlclkp_4.v" \
    "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$root/tests/cipher/tb_chunk.sv"; then
  # the macro model prints every access
  "$out/chunk/tb_chunk" +list="$out/chunks.list" 2>&1 | grep -v -E ' (Reading|Writing) ' > "$out/chunk.log"
  check chunk "$out/chunk.log"
else
  echo "FAIL chunk: build (log in $out/chunk.build.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
