#!/bin/sh
# Builds the lane testbench and runs every case at several pairings
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/lanes
mkdir -p "$out"

python3 "$root/tests/unit/decoder_chain/make_vectors.py" --out "$out/vectors" > /dev/null

verilator --binary --timing -j 2 -Wno-fatal --top-module lane_tb \
  -Mdir "$out/obj" -o lane_tb \
  "$root/rtl/sync_search.sv" "$root/rtl/flywheel.sv" \
  "$root/tests/unit/decoder_chain/lane_tb.sv" > "$out/build.log" 2>&1

status=0
rm -f "$out/cases.log"
for case in clean errors slips flips coast coast_zero; do
  for run in "random 1 0" "random 2 2" "random 3 4" "pairs 4 0" "pairs_odd 5 0" "pairs 6 1"; do
    set -- $run
    log=$out/$case.$1.$2.log
    "$out/obj/lane_tb" $(cat "$out/vectors/$case/plusargs") +pairing=$1 +seed=$2 +breaks=$3 | grep -v "^- " > "$log"
    tail -n 1 "$log" | grep -q "BENCH PASS" || { status=1; grep "BENCH FAIL" "$log" | head -n 3; }
    grep "^LANE CASES" "$log" >> "$out/cases.log"
  done
  echo "== $case: $(grep -l "BENCH PASS" "$out/$case".*.log | wc -l) of 6 runs pass"
done

# Every lane case must have been met in some run
for name in sync_lane1 sync_straddle accept_lane1 candidate_accept_lane1 candidate_lane1 coast_lane1 \
            lose_lane1 break_pair break_sync break_locked; do
  count=$(awk -v name=$name '{ for (i = 3; i < NF; i += 2) if ($i == name) total += $(i + 1) } END { print total + 0 }' \
          "$out/cases.log")
  echo "$name $count"
  [ "$count" -gt 0 ] || status=1
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
