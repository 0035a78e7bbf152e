#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build}/ghash
digits=${DIGITS:-"32 48 64 80 128"}
cycles=${RANDOM_CYCLES:-200000}
seed=${SEED:-1}
sources="$root/rtl/channel/msrx_ghash_key.sv $root/rtl/channel/msrx_ghash_unit.sv"
bench=$root/tests/unit/ghash/msrx_ghash_unit_tb.sv

mkdir -p "$build"
passed=0
failed=0

for digit in $digits; do
  log=$build/sim_$digit.log
  if verilator --lint-only -Wall -GDIGIT="$digit" --top-module msrx_ghash_unit $sources > "$log" 2>&1 &&
     verilator --binary --timing -Wno-fatal --top-module msrx_ghash_unit_tb \
       -GDIGIT="$digit" -GRANDOM_CYCLES="$cycles" \
       --Mdir "$build/sim_$digit" -o sim $sources "$bench" >> "$log" 2>&1 &&
     "$build/sim_$digit/sim" +verilator+seed+"$seed" >> "$log" 2>&1 &&
     grep -q '^PASS$' "$log"; then
    passed=$((passed + 1))
    echo "DIGIT=$digit passed: $(grep '^DIGIT=' "$log")"
  else
    failed=$((failed + 1))
    echo "DIGIT=$digit failed, see $log"
    grep -m 10 'ERROR\|%Error\|%Warning' "$log"
  fi
done

echo "ghash: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
