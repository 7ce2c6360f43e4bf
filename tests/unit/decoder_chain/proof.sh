#!/bin/sh
# Proves that a pair into the two-lane flywheel equals two single entries, from any state
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/lanes
mkdir -p "$out"

# The proof's file list is relative to its own folder
cd "$root/tests/unit/decoder_chain"
if sby -f -d "$out/pair_proof" pair_proof.sby > "$out/pair_proof.log" 2>&1; then
  echo "PROOF PASS"
else
  grep -E "failed assertion|ERROR" "$out/pair_proof.log" | head -n 5
  echo "PROOF FAIL"
  exit 1
fi
