#!/bin/sh
# usage: tools/bench_poppy.sh [seed] [random]
# every bench run in Poppy, four-state, or from a random two-state start of gmm_slice with "random"
# BENCH_ROOT names a patched copy of the sources to run instead, and BENCH_PERIOD_NS its core period.
set -e
cd "$(dirname "$0")/.."
cd "${BENCH_ROOT:-.}"
period=${BENCH_PERIOD_NS:-0.943}
seed=${1:-1}
start=""
if [ "$2" = "random" ]; then
  start="--two-state=random:$seed --two-state-module gmm_slice"
fi
build=build/tb
mkdir -p $build/logs

for file in rtl/*.sv sim/*.sv; do
  grep -qx "$file" tb/gmm_slice_tb.f || { echo "$file is missing from tb/gmm_slice_tb.f"; exit 1; }
done

status=0
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  poppy sim -f tb/gmm_slice_tb.f --top gmm_slice_tb --seed "$seed" $start $run +period_ns=$period \
    > $build/logs/poppy_$name.log 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' $build/logs/poppy_$name.log | tail -1)
  [ "$verdict" = "BENCH PASS" ] || { verdict="BENCH FAIL"; status=1; }
  printf '%-28s %s\n' "$name" "$verdict"
done < tb/runs.txt
exit $status
