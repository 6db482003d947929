#!/usr/bin/env bash
# Four-state simulation of the RTL in Icarus: no control output unknown after reset
set -euo pipefail

work=${1:-build/sims/four_state}
shift || true
mkdir -p "$work"

# sources, from the design file in DESIGN_JSON if it is set
design=${DESIGN_JSON:-design.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
models=$(ls tb/models/*.v)

iverilog -g2012 -o "$work/four_state.vvp" -s nsol_tile_four_state_tb \
  $rtl $models tb/cells/ICGx1_ASAP7_75t_R.v tb/nsol_tile_four_state_tb.sv \
  2>&1 | tee "$work/compile.log"

# A run that stops early or ends without the pass line fails.
status=0
vvp -n "$work/four_state.vvp" "$@" 2>&1 | tee "$work/run.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^FOUR-STATE PASS' "$work/run.log" ||
   grep -q -E '^(ERROR|FOUR-STATE FAIL)' "$work/run.log"; then
  echo "four-state: FAIL (exit $status), log in $work/run.log"
  exit 1
fi
echo "four-state: pass, log in $work/run.log"
