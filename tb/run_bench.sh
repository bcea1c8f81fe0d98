#!/bin/sh
# usage: tb/run_bench.sh [core period in ns]
set -e
cd "$(dirname "$0")/.."
period=${1:-0.943}
build=build/tb
mkdir -p $build/logs

for file in rtl/*.sv sim/*.sv; do
  grep -qx "$file" tb/gmm_slice_tb.f || { echo "$file is missing from tb/gmm_slice_tb.f"; exit 1; }
done

verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -j 2 --top-module gmm_slice_tb \
  -Mdir $build/verilator -f tb/gmm_slice_tb.f > $build/logs/build.log 2>&1 \
  || { grep -m 20 '%Error' $build/logs/build.log; exit 1; }

status=0
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s%N)
  $build/verilator/Vgmm_slice_tb $run +period_ns=$period > $build/logs/$name.log 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' $build/logs/$name.log | tail -1)
  [ "$verdict" = "BENCH PASS" ] || { verdict="BENCH FAIL"; status=1; }
  printf '%-28s %-11s %6d ms\n' "$name" "$verdict" "$milliseconds"
done < tb/runs.txt
exit $status
