#!/bin/sh
# Builds and runs the ring, reset and BIST unit benches in Verilator.
# Usage: tests/unit/ring/run.sh [bench ...], from anywhere in the checkout.
set -e
here=$(cd "$(dirname "$0")" && pwd)
build=$here/../../../build/ring
benches=${*:-"wrappers ring mbist chip_bist"}

mkdir -p "$build"
cd "$here"
status=0
for bench in $benches; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${bench}_tb" -f "$bench.f" -Mdir "$build/${bench}_vl" > "$build/$bench.build.log" 2>&1 \
    || { echo "$bench: build failed, see $build/$bench.build.log"; status=1; continue; }
  "$build/${bench}_vl/V${bench}_tb" > "$build/$bench.log" 2>&1 || true
  echo "$bench: $(grep -E 'BENCH PASS|FAIL|Error' "$build/$bench.log" | tail -1)"
  grep -v '^- ' "$build/$bench.log" | tail -n 1 | grep -q '^BENCH PASS' || status=1
done
exit $status
