#!/usr/bin/env bash
# Builds and runs the top-level unit testbenches in Verilator; prints one summary line.
set -u
cd "$(dirname "$0")/../.."

out=build/top
seeds=${SEEDS:-"1 2 3"}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
models=tests/models
mkdir -p "$out"

files_sram="rtl/sram_512x32.sv rtl/sram_1024x8.sv rtl/sram_256x32.sv
  $sram/sky130_sram_2kbyte_1rw1r_32x512_8.v $sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v
  $sram/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/top/tb_sram.sv"
files_regs="rtl/regs.sv rtl/regs_handshake.sv rtl/regs_key_store.sv rtl/sync_bit.sv
  rtl/clock_gate.sv $models/sky130_fd_sc_hd__sdlclkp_4.v tests/top/tb_regs.sv"
files_fifo="rtl/fe_capture.sv rtl/sample_fifo.sv rtl/sync_bit.sv tests/top/tb_fifo.sv"
files_result="rtl/result_port.sv tests/top/tb_result.sv"
files_ace="$(ls rtl/*.sv) $sram/sky130_sram_2kbyte_1rw1r_32x512_8.v
  $sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v $sram/sky130_sram_1kbyte_1rw1r_32x256_8.v
  $models/sky130_fd_sc_hd__sdlclkp_4.v $models/sky130_fd_sc_hd__mux2_4.v tests/top/tb_ace_smoke.sv"

passed=0
failed=0

# build NAME TOP FILES [extra options]
build() {
  local name=$1 top=$2 files=$3
  shift 3
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN --top "$top" -Mdir "$out/obj_$name" "$@" $files \
    > "$out/$name.build.log" 2>&1
}

# run NAME TOP SEED: a pass needs the testbench's own pass line
run() {
  local name=$1 top=$2 seed=$3
  local log=$out/$name.seed$seed.log
  if [ -x "$out/obj_$name/V$top" ] && "$out/obj_$name/V$top" +seed="$seed" > "$log" 2>&1 \
     && grep -q ": 1 passed, 0 failed" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "miss: $name seed $seed ($log)"
    grep FAIL "$log" | head -5
  fi
}

for unit in sram:tb_sram regs:tb_regs fifo:tb_fifo result:tb_result; do
  name=${unit%%:*}
  top=${unit##*:}
  var=files_$name
  build "$name" "$top" "${!var}" || echo "miss: $name does not build ($out/$name.build.log)"
  for seed in $seeds; do
    run "$name" "$top" "$seed"
  done
done

for lanes in 1 2 3; do
  build "ace$lanes" tb_ace_smoke "$files_ace" -GLANES=$lanes \
    || echo "miss: ace at LANES=$lanes does not build ($out/ace$lanes.build.log)"
  run "ace$lanes" tb_ace_smoke 1
done

echo "top: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
