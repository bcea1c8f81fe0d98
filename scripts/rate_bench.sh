#!/bin/sh
# usage: scripts/rate_bench.sh SOURCES_ROOT [plusargs]
# RATE_BENCH_DIR names the build folder, by default build/rate_bench/ and the level's name
set -e
[ -d "$1/rtl" ] && [ -d "$1/sim" ] || { echo "usage: $0 SOURCES_ROOT [plusargs], with rtl/ and sim/ in SOURCES_ROOT"; exit 1; }
root=$(realpath "$1")
shift
cd "$(dirname "$0")/.."
case $root in
  "$(pwd -P)") name=base ;;
  */src) name=$(basename "$(dirname "$root")") ;;
  *) name=$(basename "$root") ;;
esac
build=${RATE_BENCH_DIR:-build/rate_bench/$name}
mkdir -p $build/logs

files="$root/rtl/gmm_pkg.sv $(ls $root/rtl/*.sv | grep -v '/gmm_pkg\.sv$') $(ls $root/sim/*.sv) bench/gmm_rate_tb.sv"
verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -j 2 --top-module gmm_rate_tb \
  -Mdir $build/verilator $files > $build/logs/build.log 2>&1 \
  || { grep -m 20 '%Error' $build/logs/build.log; echo "rate bench: the build failed on $root"; exit 1; }

test -s bench/rate_runs.txt || { echo "bench/rate_runs.txt is missing or empty"; exit 1; }
status=0
while read -r run; do
  label=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$build/logs/$label.log
  start=$(date +%s%N)
  code=0
  $build/verilator/Vgmm_rate_tb $run "$@" < /dev/null > $log 2>&1 || code=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  verdict=$(grep -E '^RATE (PASS|FAIL)$' $log | tail -1)
  [ "$verdict" = "RATE PASS" ] && [ $code = 0 ] || { verdict="RATE FAIL"; status=1; }
  spacing=$(sed -n 's/^steady spacing \([0-9]*\) to \([0-9]*\) core cycles over [0-9]* bursts, stated \([0-9]*\).*/spacing \1 to \2, stated \3/p' $log)
  printf '%-10s %-24s %-9s %-30s %6d ms\n' two-state "$label" "$verdict" "${spacing:-no spacing measured}" "$milliseconds"
done < bench/rate_runs.txt
exit $status
