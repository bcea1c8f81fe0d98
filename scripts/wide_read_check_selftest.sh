#!/bin/sh
# usage: scripts/wide_read_check_selftest.sh, from the repository root after make wide-sources
# The east pair of set 1 reads in every cycle that issues set 1. The capture register ignores the extra
# words, so the bench must pass without the pair read check and fail with it, on that macro.
set -e
sources=build/wide/src
work=build/wide_bench/selftest

for file in rtl/gmm_slice.sv tb/gmm_slice_tb.f tb/gmm_pair_read_check.sv; do
  [ -f $sources/$file ] || { echo "$sources/$file is missing"; exit 1; }
done

# mutant copy
rm -rf $work && mkdir -p $work
cp -r $sources/rtl $sources/sim $sources/tb $sources/tests $work/
sed -i 's/issue_set == s && issue_pair)/issue_set == s \&\& (issue_pair || s == 1))/' $work/rtl/gmm_slice.sv
changed=$(diff $sources/rtl/gmm_slice.sv $work/rtl/gmm_slice.sv | grep -c '^>' || true)
[ "$changed" = 1 ] || { echo "the mutant changed $changed lines of rtl/gmm_slice.sv, not 1"; exit 1; }
grep -v '^tb/gmm_pair_read_check.sv$' $work/tb/gmm_slice_tb.f > $work/tb/unchecked.f

# benches with and without the check
cd $work
for bench in gmm_slice_tb unchecked; do
  verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -j 4 --top-module gmm_slice_tb \
    -Mdir $bench -f tb/$bench.f > $bench.build.log 2>&1 \
    || { grep -m 20 '%Error' $bench.build.log; echo "the $bench bench failed to build"; exit 1; }
  $bench/Vgmm_slice_tb +test=workload +period_ns=0.943 > $bench.workload.log 2>&1 || true
done

verdict=$(grep -E '^BENCH (PASS|FAIL)$' unchecked.workload.log | tail -1)
if [ "$verdict" != "BENCH PASS" ]; then
  grep -m 5 'ERROR\|%Error' unchecked.workload.log || true
  echo "the mutant fails without the pair read check, so it is no test of the check"
  exit 1
fi
echo "without the check: $verdict"

if grep -qx 'BENCH PASS' gmm_slice_tb.workload.log; then
  echo "the pair read check passed the mutant"
  exit 1
fi
line=$(grep -m 1 '%Error: gmm_pair_read_check.sv:[0-9]*: .*pair macro g_set\[1\]\.u_east was read at core cycle [0-9]* and its word was not captured at the next edge' \
  gmm_slice_tb.workload.log || true)
if [ -z "$line" ]; then
  tail -5 gmm_slice_tb.workload.log
  echo "the mutant run did not fail on the pair read check"
  exit 1
fi
echo "with the check: $line"
echo "pair read check selftest: the mutant failed"
