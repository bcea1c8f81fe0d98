#!/bin/sh
# usage: tools/scan_poppy.sh NETLIST CHAINS.f CELL_MODEL_DIR LOG [plusargs..]
# scan shift of a stitched netlist in Poppy, four-state, from unknown flops
# SCAN_MACRO_MODELS names the macros' models of a level with macros of its own.
set -e
netlist=$1
chains=$2
models=$3
log=$4
shift 4

# timing checks and path delays are off, so the cells' delayed_* wires follow their pins
status=0
poppy sim -nospecify --threads 2 --build-threads 2 --top gmm_slice_scan_tb \
  tb/scan/gmm_slice_scan_tb.sv "$netlist" "$models"/*.v ${SCAN_MACRO_MODELS:-sim/fakeram_256x64.sv sim/fakeram7_64x256.sv} \
  -f "$chains" "$@" > "$log" 2>&1 || status=$?

grep -E '^(chain [0-9]|SCAN (PASS|FAIL))' "$log" || true
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$log" | tail -1)
if [ "$status" -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
  [ -n "$verdict" ] || tail -20 "$log"
  echo "scan shift failed (simulator exit $status), see $log"
  exit 1
fi
