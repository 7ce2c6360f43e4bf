#!/bin/sh
# Benches and proofs for the mutants that the chip testbench cannot catch.
# Usage: tests/unit/mutants/run.sh [check ...], from anywhere in the checkout.
# Without arguments the checks run in two queues of two cores each.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/mutants

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
status=0

say() {
  printf '%-28s %s\n' "$1" "$2"
}

# bench TOP VARIANT EXPECT RTL...: builds TOP on the RTL files, with the one
# that VARIANT changes replaced by its mutated copy, and runs it. EXPECT is
# pass or fail.
bench() {
  top=$1 variant=$2 expect=$3
  shift 3
  out=$build/${top}_$variant
  mkdir -p "$out"
  files=""
  if [ "$variant" != original ]; then
    mutated=$(python3 "$here/mutate.py" "${variant%%_*}" "$out/rtl") || { say "$top $variant" "FAIL (mutation)"; status=1; return; }
  fi
  for file in "$@"; do
    if [ "$variant" != original ] && [ "$(basename "$file")" = "$(basename "$mutated")" ]; then
      file=$mutated
    fi
    files="$files $file"
  done
  start=$(date +%s)
  if ! verilator --binary --timing -j 2 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module "$top" -Mdir "$out/obj" $files \
      "$here/$top.sv" > "$out/build.log" 2>&1; then
    say "$top $variant" "FAIL (build, see $out/build.log)"
    status=1
    return
  fi
  "$out/obj/V$top" > "$out/run.log" 2>&1
  if grep -v '^- ' "$out/run.log" | tail -n 1 | grep -q '^BENCH PASS'; then
    result=pass
  elif grep -q '^BENCH FAIL' "$out/run.log"; then
    result=fail
  else
    result=broken
  fi
  seconds=$(( $(date +%s) - start ))
  if [ "$result" = "$expect" ]; then
    say "$top $variant" "ok, bench ${result}ed as expected (${seconds} s)"
  else
    say "$top $variant" "FAIL, bench $result, expected $expect (see $out/run.log)"
    status=1
  fi
}

# proof NAME: runs the tasks of NAME.sby. A task whose name ends in control
# checks a deliberately bad copy and must find the difference, and every
# other task must be proved.
proof() {
  name=$1
  start=$(date +%s)
  rm -rf "$build/proofs/${name}_"*
  mkdir -p "$build/proofs"
  (cd "$here" && sby -f -j 2 --prefix "$build/proofs/$name" "$name.sby") > "$build/proofs/$name.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  for task in $(sed -n '/^\[tasks\]/,/^\[/p' "$here/$name.sby" | grep '^[a-z0-9_]*$'); do
    result=$(cut -d ' ' -f 1 "$build/proofs/${name}_$task/status" 2>/dev/null)
    case $task in
      *control) expect=FAIL ;;
      *) expect=PASS ;;
    esac
    if [ "$result" = "$expect" ]; then
      say "$name $task" "ok, $result as expected (${seconds} s)"
    else
      say "$name $task" "FAIL, ${result:-no result}, expected $expect (see $build/proofs/$name.log)"
      status=1
    fi
  done
}

# mutant VARIANT...: mutated copies for the miters, module renamed
mutant() {
  for variant in "$@"; do
    python3 "$here/mutate.py" "$variant" "$build/rtl/$variant" --rename --strip-checks > /dev/null || status=1
  done
}

# state NAME FILE [OPTION...]: state-equality assertions of a miter
state() {
  name=$1 file=$2
  shift 2
  mkdir -p "$build/state"
  python3 "$here/registers.py" "$root/rtl/$file" "$@" > "$build/state/${name}_state.svh" || status=1
}

python3 "$here/mutate.py" --copy row_splitter.sv "$build/rtl/bare" --strip-checks > /dev/null || exit 1
python3 "$here/mutate.py" --copy cluster_write.sv "$build/rtl/bare" --strip-checks > /dev/null || exit 1

ring_files="$root/rtl/sync_2ff.sv $root/rtl/ring_node.sv $root/rtl/ring_registers.sv $root/rtl/ring_crossing.sv"
bist_files="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $root/rtl/clock_gate.sv $root/rtl/sram_512x32.sv $root/rtl/mbist.sv"

run_checks() {
  for check in "$@"; do
    case $check in
      snapshot)
        bench snapshot_tb original pass $ring_files
        bench snapshot_tb m13 fail $ring_files
        bench snapshot_tb m94 fail $ring_files
        ;;
      cluster_jump)
        bench cluster_jump_tb original pass "$root/rtl/row_splitter.sv"
        bench cluster_jump_tb m110 fail "$root/rtl/row_splitter.sv"
        ;;
      bis_fault)
        bench bis_fault_tb original pass $bist_files
        bench bis_fault_tb m19 fail $bist_files
        ;;
      byte_data)
        mutant m0 m0_control
        state byte_data decoder_17pp.sv --skip byte_data
        proof byte_data
        ;;
      splitter_byte)
        state splitter_byte row_splitter.sv --skip in_data --instances first,second
        proof splitter_byte
        ;;
      number_valid)
        mutant m104_lane0 m104_lane1 m104_lane0_control m104_lane1_control
        state number_valid decoder_17pp.sv \
          --skip row_number_valid,aligned_number_valid,held_number_valid,group_number_valid,payload_number_valid
        proof number_valid
        ;;
      field_syndrome)
        mutant m107_lane0 m107_lane1 m107_lane0_control m107_lane1_control
        state field_syndrome row_splitter.sv --skip field_syndrome
        proof field_syndrome
        ;;
      row_number)
        mutant m100 m100_control
        state row_number row_splitter.sv --skip row
        proof row_number
        ;;
      unit_known)
        mutant m91_lane0 m91_lane1 m91_lane0_control m91_lane1_control
        state unit_known row_splitter.sv
        proof unit_known
        ;;
      byte_order)
        python3 "$here/mutate.py" order_control "$build/rtl/order_control" > /dev/null || status=1
        proof byte_order
        ;;
      bis_lane)
        mutant m90 m90_control
        state bis_lane cluster_read.sv --skip bis_lane
        proof bis_lane
        ;;
      buffer_row)
        python3 "$here/mutate.py" short_clear "$build/rtl/short_clear" > /dev/null || status=1
        state buffer_row cluster_buffer.sv --skip state,bis_address
        state buffer_row_write cluster_write.sv --prefix write_side --skip bis_row,flag_row
        state buffer_row_read cluster_read.sv --prefix read_side
        state buffer_row_ldc sram_2048x64.sv --prefix "$(seq -s , -f 'ldc_store[%g].ram' 0 9)"
        state buffer_row_bis sram_512x32.sv --prefix 'bis_store[0].ram,bis_store[1].ram'
        state buffer_row_erasure sram_256x16.sv --prefix erasure_store
        proof buffer_row
        ;;
      macro_address)
        proof macro_address
        ;;
      done_in_reset)
        python3 "$here/mutate.py" short_march "$build/rtl/short_march" > /dev/null || status=1
        proof done_in_reset
        ;;
      *)
        say "$check" "FAIL (no such check)"
        status=1
        ;;
    esac
  done
  return $status
}

if [ $# -gt 0 ]; then
  run_checks "$@"
  exit $?
fi

start_all=$(date +%s)
run_checks snapshot byte_data row_number bis_lane macro_address done_in_reset field_syndrome > "$build/queue_1.log" 2>&1 &
first=$!
run_checks bis_fault splitter_byte number_valid unit_known byte_order buffer_row cluster_jump > "$build/queue_2.log" 2>&1 &
second=$!
wait $first
first_status=$?
wait $second
second_status=$?
cat "$build/queue_1.log" "$build/queue_2.log"
echo "mutant checks took $(( $(date +%s) - start_all )) s"
if [ $first_status -eq 0 ] && [ $second_status -eq 0 ]; then
  echo "MUTANTS PASS"
  exit 0
fi
echo "MUTANTS FAIL"
exit 1
