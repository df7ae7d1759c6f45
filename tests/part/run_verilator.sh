#!/bin/sh
# Build the partition testbench and run every case
set -e
cd "$(dirname "$0")/../.."
list=tests/part/part_engine_tb.f
suffix=_engine
build=build/part/vl_engine
mkdir -p $build

echo "building the partition testbench "
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module part_tb -Mdir $build -o part_tb -f $list > $build/build.log 2>&1

status=0
for run in "case=full$suffix seed=1" "case=small$suffix seed=2 delay=300" "case=slab$suffix seed=3 stall=60"; do
  echo "running $run"
  args=$(echo $run | sed 's/\([^ ]*\)/+\1/g')
  if ! $build/part_tb $args > $build/run.log 2>&1; then
    status=1
  fi
  grep -v "^- " $build/run.log | tee $build/run.txt
  grep -v "^\s*$" $build/run.txt | tail -n 1 | grep -q "^BENCH PASS" || status=1
done
exit $status
