#!/bin/sh
# Builds and runs the cluster unit testbench in Verilator, at one and at two byte lanes
set -e
cd "$(dirname "$0")/../../.."

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

status=0
for lanes in 1 2; do
  out=build/cluster/unit_$lanes
  mkdir -p $out
  verilator --binary --timing --assert -j 2 +define+FUNCTIONAL -GLANES=$lanes \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    -f tests/unit/cluster/files.f \
    $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
    --top-module cluster_tb --Mdir $out -o cluster_tb > $out/build.log 2>&1

  $out/cluster_tb | tee $out/run.log | grep -v '^- '
  grep -q '^BENCH PASS' $out/run.log || status=1
done
exit $status
