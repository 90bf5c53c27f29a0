#!/bin/bash
# usage: scan_shift.sh NETLIST CHAIN_LIST OUT_DIR
set -euo pipefail

netlist=$1
chain_list=$2
out=$3
here=$(dirname "$0")
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "SCAN SHIFT FAILED: $tool not found"; exit 1; }
done
for file in "$netlist" "$chain_list" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$here/scan_shift_tb.sv"; do
  [ -s "$file" ] || { echo "SCAN SHIFT FAILED: $file is missing or empty"; exit 1; }
done
mkdir -p "$out"

# chain lengths in chain order, the list's first line being its header
awk 'NR == 1 { next }
  $1 != NR - 2 || $3 !~ /^[0-9]+$/ { print "SCAN SHIFT FAILED: line " NR " of the chain list reads: " $0 > "/dev/stderr"; exit 1 }
  { printf "%x\n", $3 }' "$chain_list" > "$out/lengths.hex"
chains=$(wc -l < "$out/lengths.hex")
[ "$chains" -gt 0 ] || { echo "SCAN SHIFT FAILED: no chains in $chain_list"; exit 1; }

# the cells' functional models give every flop one unit of delay and the clock tree none, so no shift races
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -P scan_shift_tb.CHAINS=$chains \
  -o "$out/scan_shift.vvp" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist" "$here/scan_shift_tb.sv" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "SCAN SHIFT FAILED: the netlist does not compile"; exit 1; }

vvp -n "$out/scan_shift.vvp" +lengths="$out/lengths.hex" > "$out/scan_shift.log" 2>&1 || true
cat "$out/scan_shift.log"
if ! grep -q "^SCAN SHIFT PASSED: $chains chains" "$out/scan_shift.log"; then
  grep -q "SCAN SHIFT FAILED" "$out/scan_shift.log" || echo "SCAN SHIFT FAILED: no verdict from the simulation"
  exit 1
fi
