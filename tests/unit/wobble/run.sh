#!/bin/sh
# Builds the FIFO, wobble path and lane benches in Verilator and runs each at one and two lanes
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/wobble
mkdir -p "$out"
cd "$root"

build() {
  name=$1
  shift
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style "$@" \
    -Mdir "$out/$name" -o bench > "$out/$name.build.log" 2>&1
}

status=0
run() {
  name=$1
  shift
  log=$out/$name.$(echo "$*" | tr -c 'a-z0-9=.\n' '_').log
  "$out/$name/bench" +verilator+error+limit+100 "$@" > "$log" 2>&1 || true
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  echo "$name $*: ${result:-BENCH FAIL (no verdict)}"
  [ "$result" = "BENCH PASS" ] || status=1
}

for lanes in 1 2; do
  build rc_fifo_$lanes -GLANES=$lanes --top-module rc_fifo_tb -f tests/unit/wobble/rc_fifo.f
  for seed in 1 2 3; do
    run rc_fifo_$lanes +seed=$seed
  done
done

for lanes in 1 2; do
  build wobble_path_$lanes -GLANES=$lanes --top-module wobble_path_tb -f tests/unit/wobble/wobble_path.f
  run wobble_path_$lanes +seed=1
  run wobble_path_$lanes +seed=2 +noise=2
  run wobble_path_$lanes +seed=3 +noise=13 +slip_every=3 +drift=-0.003
  run wobble_path_$lanes +seed=4 +noise=10 +slip_every=5
  run wobble_path_$lanes +seed=5 +noise=26 +min_words=0
done

build lanes --top-module lanes_tb -f tests/unit/wobble/lanes.f
for seed in 1 2 3 4; do
  run lanes +seed=$seed
done

exit $status
