#!/usr/bin/env bash
# Runs a check on a bad input: it passes only if the check exits 1 and reports exactly the planted misses
# usage: expect_fail.sh LOG EXPECTED COMMAND...
set -u

log=$1
expected=$2
shift 2

if [ ! -s "$expected" ]; then
    echo "expect_fail: no expected misses in $expected"
    exit 2
fi
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?
cat "$log"

if [ "$status" -ne 1 ]; then
    echo "expect_fail: the check exited $status on the bad input, not 1"
    exit 1
fi

missing=0
while IFS= read -r line; do
    [ -z "$line" ] && continue
    if ! grep -F -- "$line" "$log" | grep -q '^FAIL'; then
        echo "expect_fail: no FAIL line contains: $line"
        missing=$((missing + 1))
    fi
done < "$expected"

# Every miss reported must be one of those planted
while IFS= read -r line; do
    if ! grep -F -q -f <(grep -v '^$' "$expected") <<< "$line"; then
        echo "expect_fail: unexpected miss: $line"
        missing=$((missing + 1))
    fi
done < <(grep '^FAIL' "$log")

if [ "$missing" -ne 0 ]; then
    exit 1
fi
echo "expect_fail: the check failed on the bad input as expected ($(grep -c . "$expected") expected lines found)"
