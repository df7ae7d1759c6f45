#!/bin/bash
# Top-level testbench runs in Verilator
set -u
cd "$(dirname "$0")/../.."
# Set BENCH_BUILD to build elsewhere than the shared build folder
build=${BENCH_BUILD:-build/bench/verilator}
period_ns=0.689
mkdir -p $build

# List the sources: packages, RTL, macro and cell models, then the bench
{
  echo rtl/common/ssu_pkg.sv
  ls rtl/*/*_pkg.sv | grep -v rtl/common/ssu_pkg.sv
  ls rtl/*/*.sv | grep -v _pkg.sv
  ls models/*.sv
  for model in tb/models/*.sv; do
    [ -e models/$(basename $model) ] || echo $model
  done
  echo tb/ssu_tb_pkg.sv
  ls tb/*.sv | grep -v tb/ssu_tb_pkg.sv
} > $build/files.f
if [ "${1:-}" = "--files" ]; then
  echo $build/files.f
  exit 0
fi

# Build once for every run
echo "building the bench from $(wc -l < $build/files.f) files"
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    --top-module ssu_top_tb -Mdir $build/obj -o bench -f $build/files.f > $build/build.log 2>&1; then
  grep -m 5 "%Error" $build/build.log
  echo "BENCH FAIL: the bench does not build, see $build/build.log"
  exit 1
fi

# Run the given plusargs entries, or every entry of runs.txt
if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < tests/bench/runs.txt
fi
failed=0
total_ms=0
for args in "${runs[@]}"; do
  [ -n "$args" ] || continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$build/run.$name.log
  start=$(date +%s%N)
  $build/obj/bench $args +period_ns=$period_ns > $log 2>&1
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + ms))
  verdict=$(grep -v -e '^- ' -e '^\s*$' $log | tail -n 1)
  figures=$(grep '^FIGURE' $log | tr '\n' ' ')
  printf '%-34s %6d ms  %s %s\n' "$name" $ms "$verdict" "$figures"
  if [ "$verdict" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" $log; then
    grep -m 3 "^ERROR" $log | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
echo "${#runs[@]} runs in $total_ms ms, $failed failed"
[ $failed -eq 0 ]
