#!/bin/sh
# usage: FOUR_STATE_BENCH=SCRIPT scripts/netlist_bench.sh SOURCES NETLIST CELLS OUT MACRO...
# The bench of SOURCES runs four-state on NETLIST in place of the RTL, with the cell models in CELLS and the
# macros' models from SOURCES/sim. SCRIPT runs every line of tb/runs.txt from BENCH_ROOT. The checks that name
# the RTL's hierarchy stay out.
set -e
four_state=${FOUR_STATE_BENCH:?names the four-state bench script}
[ $# -ge 5 ] || { echo "usage: $0 SOURCES NETLIST CELLS OUT MACRO..."; exit 1; }
sources=$1
netlist=$2
cells=$3
out=$4
shift 4

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$(pwd)/$1" ;;
  esac
}

for file in $netlist $sources/rtl/gmm_pkg.sv $sources/tb/gmm_slice_tb.sv $sources/tb/runs.txt; do
  [ -f $file ] || { echo "$file is missing"; exit 1; }
done
ls $cells/*.v > /dev/null || { echo "$cells holds no cell models"; exit 1; }

rm -rf $out && mkdir -p $out/rtl $out/sim $out/tb
cp $sources/rtl/gmm_pkg.sv $out/rtl/
cp $netlist $out/rtl/gmm_slice.sv
for macro; do
  cp $sources/sim/$macro.sv $out/sim/
done
cp $sources/tb/gmm_slice_tb.sv $sources/tb/runs.txt $out/tb/
ln -s "$(absolute $sources/tests)" $out/tests

{
  echo rtl/gmm_pkg.sv
  echo rtl/gmm_slice.sv
  for macro; do echo sim/$macro.sv; done
  ls "$(absolute $cells)"/*.v
  echo tb/gmm_slice_tb.sv
} > $out/tb/gmm_slice_tb.f

BENCH_ROOT="$(absolute $out)" $four_state
