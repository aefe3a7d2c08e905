#!/usr/bin/env bash
# Writes a copy of the netlist in which chain 3 skips its first flip-flop.
set -euo pipefail

netlist=$1
broken=$2
[ -f "$netlist" ] || { echo "scan_broken_chain: no netlist $netlist"; exit 1; }

first_out=$(awk '/^ *[A-Za-z]/ { block = "" } { block = block $0 } /\.SI\(scan_in\[3\]\)/ { print block }' "$netlist" \
  | sed -n 's/.*\.QN(\([^)]*\)).*/\1/p' | head -n 1 | sed 's/ *$//')
[ -n "$first_out" ] || { echo "scan_broken_chain: chain 3 has no first flip-flop in $netlist"; exit 1; }

sed "s/\.SI($first_out)/.SI(scan_in[3])/" "$netlist" > "$broken"
if cmp -s "$netlist" "$broken"; then
  echo "scan_broken_chain: nothing changed"
  exit 1
fi
echo "scan_broken_chain: the flip-flop after $first_out now reads scan_in[3]"
