#!/usr/bin/env bash
# Scan shift simulation of a stitched database through every chain
set -euo pipefail

database=$1
chain_file=$2
work=${3:-build/sims/scan_shift}
shift 3 || shift $#
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$work"

# chain lengths
lengths=$(awk -F '\t' 'NR > 1 { count[$1]++ }
  END { for (k = 0; k < 8; k++) { if (!(k in count)) exit 1; printf "+length%d=%d ", k, count[k] } }' \
  "$chain_file") || { echo "scan-shift: FAIL, $chain_file lacks one of the chains 0 to 7"; exit 1; }

# netlist
SCAN_DB=$database SCAN_NETLIST=$work/netlist.v openroad -exit -no_init scripts/scan_netlist.tcl \
  > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 1; }

# Cell models come from the Liberty functions. The clock gate (a statetable) and the scan flop
# are written by hand in tb/cells. Read first as blackboxes, they keep Liberty from defining
# them, and are then dropped from the file.
liberty=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_*VT_TT_nldm_2*.lib*)
yosys -q -l "$work/cells.log" -p "read_verilog -sv -lib $(echo tb/cells/*.v);
  read_liberty -nooverwrite -ignore_miss_func $(echo $liberty);
  delete =A:blackbox; write_verilog -noattr $work/cells.v"

# Icarus, so that an unknown or doubly driven bit shows as X
iverilog -g2012 -o "$work/scan_shift.vvp" -s nsol_tile_scan_tb tb/nsol_tile_scan_tb.sv tb/cells/*.v \
  tb/models/*.v "$work/cells.v" "$work/netlist.v" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; exit 1; }

# shift
status=0
vvp -n "$work/scan_shift.vvp" $lengths "$@" 2>&1 | tee "$work/run.log" \
  || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$work/run.log" ||
   grep -q -E '^(ERROR|SCAN FAIL)' "$work/run.log"; then
  echo "scan-shift: FAIL (exit $status), log in $work/run.log"
  exit 1
fi
echo "scan-shift: pass, log in $work/run.log"
