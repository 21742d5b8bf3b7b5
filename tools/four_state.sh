#!/usr/bin/env bash
# Runs a testbench in Poppy with four-state values and a file list, for the project's own simulation checks
# usage: tools/four_state.sh LOG TOP FILELIST [PLUSARG...]
set -u

if [ $# -lt 3 ]; then
    echo "usage: tools/four_state.sh LOG TOP FILELIST [PLUSARG...]"
    exit 2
fi
log=$1
top=$2
list=$3
shift 3

if ! command -v poppy > /dev/null; then
    echo "FAIL four_state: poppy is not on PATH"
    exit 2
fi
if [ ! -s "$list" ]; then
    echo "FAIL four_state: file list $list is missing or empty"
    exit 2
fi
mkdir -p "$(dirname "$log")"

# Registers and UDP tables start unknown, which is Poppy's default; the seed only orders events.
poppy sim -f "$list" --top "$top" --seed 1 --timescale 1ns/1ps -nospecify "$@" > "$log" 2>&1
status=$?
tail -5 "$log"
exit $status
