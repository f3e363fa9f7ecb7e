#!/bin/bash
# Build the testbench with Verilator and run each test from the project root
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/tmp/bench/build}
cd "$root"
mkdir -p "$build"

files="rtl/sungrebe_pkg.sv rtl/base_matrix_pkg.sv"
for file in rtl/*.sv; do
  case $file in
    rtl/sungrebe_pkg.sv|rtl/base_matrix_pkg.sv) ;;
    *) files="$files $file" ;;
  esac
done

verilator --binary --timing -j 4 --top-module sungrebe_tb -Wno-fatal -Mdir "$build" \
  $files macros/*.sv tb/icg_model.sv tb/sungrebe_tb.sv > "$build/verilator.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
fi

tests=(
  "+test=workload"
  "+test=mixed"
  "+test=limit"
  "+test=flips"
  "+test=backpressure +seed=1"
  "+test=ring"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=framing"
  "+test=tables"
  "+test=parity"
  "+test=collapse"
)

passed=0
failed=0
for args in "${tests[@]}"; do
  log="$build/$(echo "${args#+}" | sed 's/ +/,/g').log"
  "$build/Vsungrebe_tb" $args +period_ns=0.937 > "$log" 2>&1
  # Verilator's own report lines start with "- " and follow the bench's last line.
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "PASS $args"
    passed=$((passed + 1))
  else
    echo "FAIL $args (see $log)"
    grep -m 5 'BENCH FAIL' "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
