#!/bin/sh
# usage: FOUR_STATE_BENCH=SCRIPT scripts/score_check_selftest.sh [revised] [wide] [compact], from the
# repository root once the levels' sources are made. SCRIPT runs every bench run four-state from BENCH_ROOT.
# The enable of score macro g_bank[1] is held at 1 in a copy of each level's sources. The extra reads are
# never pushed to the link, so every run must pass without the score macro check and fail with it, on that
# macro, in both simulators. The intact copy must pass every run with the check.
set -e
four_state=${FOUR_STATE_BENCH:?names the four-state bench script}
[ -x "$four_state" ] || { echo "$four_state is missing"; exit 1; }
root=$(pwd)
work=build/bench_checks/score_selftest
check=tb/gmm_score_macro_check.sv
message='score macro u_score_buffer\.g_bank\[1\]\.u_scores was enabled at core cycle [0-9]* for a read and its word was not pushed to the link at the next edge'

# every run in both simulators: one verdict per run in two_state.txt and four_state.txt
run_both() {
  two=pass
  four=pass
  $1/tb/run_bench.sh > $1/two_state.txt 2>&1 || two=fail
  BENCH_ROOT=$root/$1 "$four_state" > $1/four_state.txt 2>&1 || four=fail
  grep -q 'is missing from\|%Error' $1/two_state.txt && { cat $1/two_state.txt; echo "$1: the bench failed to build"; exit 1; }
  grep -q 'is missing from' $1/four_state.txt && { cat $1/four_state.txt; echo "$1: the bench failed to start"; exit 1; }
  [ "$(grep -c 'BENCH' $1/two_state.txt)" = "$runs" ] && [ "$(grep -c 'BENCH' $1/four_state.txt)" = "$runs" ] \
    || { echo "$1: not every run gave a verdict"; exit 1; }
}

for level in ${*:-revised wide}; do
  case $level in
    revised) sources=build/meco/src ;;
    wide) sources=build/wide/src ;;
    compact) sources=build/compact/src ;;
    *) echo "unknown level $level"; exit 1 ;;
  esac
  for file in rtl/gmm_score_buffer.sv tb/gmm_slice_tb.f tb/runs.txt tb/run_bench.sh; do
    [ -f $sources/$file ] || { echo "$sources/$file is missing"; exit 1; }
  done
  runs=$(wc -l < $sources/tb/runs.txt)

  # intact copy with the check: the revised sources get bench/ in tb/, as the compact's copy does
  intact=$work/$level/intact
  rm -rf $work/$level && mkdir -p $intact
  cp -r $sources/rtl $sources/sim $sources/tb $sources/tests $intact/
  if [ $level = revised ]; then
    grep -vx $check bench/gmm_slice_tb.f | cmp -s - $sources/tb/gmm_slice_tb.f \
      || { echo "bench/gmm_slice_tb.f is not the locked list and the score macro check"; exit 1; }
    cp -r bench/. $intact/tb/
  fi
  grep -qx $check $intact/tb/gmm_slice_tb.f || { echo "$level: the list does not name $check"; exit 1; }

  # mutant copies with and without the check
  mutant=$work/$level/mutant
  unchecked=$work/$level/unchecked
  cp -r $intact $mutant
  sed -i 's/^      \.enable((filling & score_valid) | draining),$/      .enable((filling \& score_valid) | draining | (b == 1)),/' \
    $mutant/rtl/gmm_score_buffer.sv
  changed=$(diff $intact/rtl/gmm_score_buffer.sv $mutant/rtl/gmm_score_buffer.sv | grep -c '^>' || true)
  [ "$changed" = 1 ] || { echo "$level: the mutant changed $changed lines of rtl/gmm_score_buffer.sv, not 1"; exit 1; }
  cp -r $mutant $unchecked
  grep -vx $check $mutant/tb/gmm_slice_tb.f > $unchecked/tb/gmm_slice_tb.f

  start=$(date +%s)
  run_both $intact
  [ $two = pass ] && [ $four = pass ] \
    || { cat $intact/two_state.txt $intact/four_state.txt; echo "$level: the intact copy failed"; exit 1; }
  for log in $intact/build/tb/logs/*.log; do
    case $log in */build.log) continue ;; esac
    grep -q 'score macro enables checked' $log || { echo "$log has no count of checked enables"; exit 1; }
    echo "$level intact $(basename $log .log): $(grep 'score macro enables checked' $log)"
  done

  run_both $unchecked
  [ $two = pass ] && [ $four = pass ] \
    || { cat $unchecked/two_state.txt $unchecked/four_state.txt; echo "$level: the mutant fails without the check"; exit 1; }
  echo "$level mutant without the check: every run passed in both simulators"

  run_both $mutant
  if grep -q 'BENCH PASS' $mutant/two_state.txt $mutant/four_state.txt; then
    cat $mutant/two_state.txt $mutant/four_state.txt
    echo "$level: the score macro check passed the mutant"
    exit 1
  fi
  caught=$(grep -l "$message" $mutant/build/tb/logs/*.log | grep -vc 'build\.log$' || true)
  [ "$caught" = $((2 * runs)) ] \
    || { echo "$level: $caught of $((2 * runs)) mutant runs failed on the score macro check"; exit 1; }
  echo "$level mutant with the check: $(grep -m 1 -h "%Error: .*$message" $mutant/build/tb/logs/test=workload.log)"
  echo "$level mutant with the check: $(grep -m 1 -ho "$message" $mutant/build/tb/logs/*_test=workload.log) (four-state)"
  echo "$level: $caught of $((2 * runs)) mutant runs failed on the check, $(( $(date +%s) - start )) s"
done
echo "score macro check selftest: the mutant failed every run"
