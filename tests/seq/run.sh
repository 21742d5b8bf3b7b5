#!/bin/sh
# Builds and runs the carrier, snapshot and sequencer unit tests in Verilator
# (all three, or those named as arguments).
set -u
units=${*:-carrier snapshot sequencer}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
work=${WORK:-$root/build/seq}
jobs=${JOBS:-2}
seed=${SEED:-1}
mkdir -p "$work"
failed=0

for unit in $units; do
  case $unit in
    carrier | snapshot | sequencer) ;;
    *)
      echo "FAIL unknown unit $unit"
      exit 1
      ;;
  esac
done

build() {
  top=$1
  folder=$2
  shift 2
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal --top-module "$top" -Mdir "$work/$folder" "$@" \
      > "$work/$folder.build.log" 2>&1; then
    echo "FAIL $folder: build, see $work/$folder.build.log"
    failed=1
    return 1
  fi
}

check() {
  name=$1
  shift
  if "$@" "+verilator+seed+$seed" > "$work/$name.log" 2>&1 && grep -q '^PASS' "$work/$name.log"; then
    grep '^PASS' "$work/$name.log"
  else
    echo "FAIL $name, see $work/$name.log"
    failed=1
  fi
}

selected() {
  case " $units " in
    *" $1 "*) return 0 ;;
    *) return 1 ;;
  esac
}

carrier="$rtl/carrier.sv $rtl/carrier_round.sv $rtl/carrier_saturate.sv"

# shellcheck disable=SC2086
if ! selected carrier; then
  :
elif build carrier_tb carrier "$root/tests/seq/carrier_tb.sv" $carrier; then
  check carrier "$work/carrier/Vcarrier_tb"
fi

cases=$(ls -d "$root"/tests/cases/carrier/*/ 2>/dev/null)
if ! selected carrier; then
  :
elif [ -z "$cases" ]; then
  echo "FAIL carrier_vectors: no cases under tests/cases/carrier"
  failed=1
elif build carrier_vectors_tb carrier_vectors "$root/tests/seq/carrier_vectors_tb.sv" $carrier; then
  for case in $cases; do
    check "carrier_vectors_$(basename "$case")" "$work/carrier_vectors/Vcarrier_vectors_tb" "+case=${case%/}"
  done
fi

if selected snapshot && build snapshot_tb snapshot "$root/tests/seq/snapshot_tb.sv" "$rtl/snapshot.sv"; then
  check snapshot "$work/snapshot/Vsnapshot_tb"
fi

for lanes in 1 2 3; do
  if selected sequencer && build sequencer_tb "sequencer_$lanes" -GLANES=$lanes "$root/tests/seq/sequencer_tb.sv" "$rtl/sequencer.sv"; then
    check "sequencer_$lanes" "$work/sequencer_$lanes/Vsequencer_tb"
  fi
done

exit $failed
