#!/bin/sh
# Builds the lane bench of the decoder, row splitter and cluster write and runs it on each mark stream
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/decoder_chain
out=$root/build/decoder_lanes
mkdir -p "$out"

python3 "$here/make_marks.py" --out "$out/marks"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-TIMESCALEMOD --top-module decoder_lanes_tb \
  -Mdir "$out/obj" -o decoder_lanes_tb \
  "$root/rtl/decoder_17pp.sv" "$root/rtl/row_splitter.sv" "$root/rtl/cluster_write.sv" \
  "$here/lane_chain.sv" "$here/decoder_lanes_tb.sv" > "$out/build.log" 2>&1

status=0
for case in cluster errors; do
  echo "== $case"
  "$out/obj/decoder_lanes_tb" $(cat "$out/marks/$case/plusargs") +seeds=4 | grep -v "^- " | tee "$out/$case.log"
  tail -n 1 "$out/$case.log" | grep -q "BENCH PASS" || status=1
done
exit $status
