#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
input=${1:-$root/build/flow/3_2_scan_stitch.odb}
chains=${2:-$root/build/flow/reports/chains.txt}
work=${SCAN_WORK:-$root/build/checks/scan}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -f "$input" ] || fail "no netlist or database $input"
[ -f "$chains" ] || fail "no chain list $chains"
[ -d "$models" ] || fail "no cell models in $models"
mkdir -p "$work"

# netlist
case $input in
  *.odb)
    command -v openroad > /dev/null || fail "no openroad on the path"
    netlist=$work/$(basename "$input" .odb).v
    echo "read_db {$input}; write_verilog {$netlist}" > "$work/write_netlist.tcl"
    openroad -exit -no_init -threads 3 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail "openroad could not write the netlist, see $work/write_netlist.log"
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    fail "$input is neither a database (.odb) nor a netlist (.v)"
    ;;
esac
echo "scan_shift: netlist $netlist"

# cell models
# The kit ships RVT models only; the LVT and SLVT cells share their function.
# Flip-flop outputs get 50 ps, so that a zero-delay clock buffer cannot race
# the data behind it.
cells=$work/cells.v
echo '`timescale 1ns/1ps' > "$cells"
for flavour in R L SL; do
  for file in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.05 (\2, \3);/' "$file"
  done
done >> "$cells"

# chain table
# Each scan flop inverts (SDFH has only QN), and inverters on the scan path
# invert again, so the expected polarity comes from tracing the netlist.
sram_models=$(ls "$root"/sim/fakeram*.v)
rm -f "$work/chains.mem" "$work/physical.v"
traced=0
python3 - "$netlist" "$chains" "$work/chains.mem" "$work/physical.v" "$cells" $sram_models <<'PYTHON' || traced=$?
import re
import sys

netlist, chain_list, table, physical = sys.argv[1:5]
text = open(netlist).read()
defined = set()
for model in sys.argv[5:]:
    defined.update(re.findall(r'^\s*module\s+(\w+)', open(model).read(), re.M))

name = r'(\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)'
loads = {}
unmodelled = {}
for master, inst, body in re.findall(r'^\s*(\w+)\s+' + name + r'\s*\((.*?)\);', text, re.S | re.M):
    if master == 'module':
        continue
    pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', body))
    if master not in defined:
        unmodelled[master] = unmodelled.get(master, False) or bool(pins)
    if master.startswith('SDF') and 'SI' in pins:
        loads.setdefault(pins['SI'], []).append(('flop', pins.get('QN')))
    elif re.match(r'(BUF|HB\d|INV|CKINV)', master) and 'A' in pins:
        kind = 'inverter' if re.match(r'(CK)?INV', master) else 'buffer'
        loads.setdefault(pins['A'], []).append((kind, pins.get('Y')))
# cells without a model pass only when no instance connects a pin
if any(unmodelled.values()):
    print('scan_shift: FAIL no model for ' + ', '.join(sorted(m for m in unmodelled if unmodelled[m])))
    sys.exit(2)
with open(physical, 'w') as output:
    for master in sorted(unmodelled):
        output.write('module %s;\nendmodule\n' % master)

for port, net in re.findall(r'^\s*assign\s+(\S+)\s*=\s*' + name + r'\s*;', text, re.M):
    loads.setdefault(net.strip(), []).append(('port', port))

expected = {}
for line in open(chain_list):
    fields = line.split()
    if fields and fields[0] == 'chain':
        expected[int(fields[1])] = (fields[2], int(fields[3]))
if sorted(expected) != list(range(16)):
    sys.exit('scan_shift: FAIL %s lists chains %s, not 0 to 15' % (chain_list, sorted(expected)))

def follow(chain):
    net = 'scan_in[%d]' % chain
    end = 'scan_out[%d]' % chain
    flops = 0
    inverters = 0
    while net != end:
        # buffers and inverters on the scan path, then exactly one scan input or the port
        steps = []
        frontier = [(net, 0)]
        while frontier:
            here, inverted = frontier.pop()
            if here == end:
                steps.append(('port', end, inverted))
                continue
            for kind, out in loads.get(here, []):
                if kind in ('buffer', 'inverter'):
                    frontier.append((out, inverted + (kind == 'inverter')))
                elif kind == 'flop':
                    steps.append((kind, out, inverted))
                elif out == end:
                    steps.append((kind, out, inverted))
        if len(steps) != 1:
            return flops, inverters, 'net %s reaches %d scan inputs' % (net, len(steps))
        kind, out, inverted = steps[0]
        inverters += inverted
        if kind == 'port':
            break
        flops += 1
        if flops > 100000:
            return flops, inverters, 'the chain loops'
        net = out
    return flops, inverters, None

ok = True
with open(table, 'w') as output:
    for chain in range(16):
        clock, length = expected[chain]
        flops, inverters, problem = follow(chain)
        invert = (flops + inverters) % 2
        if problem:
            print('scan_shift: FAIL chain %d: tracing stops after %d flip-flops: %s' % (chain, flops, problem))
            ok = False
            invert = length % 2
        elif flops != length:
            print('scan_shift: FAIL chain %d: netlist holds %d flip-flops, chain list %d' % (chain, flops, length))
            ok = False
        else:
            print('scan_shift: chain %d traced: %d flip-flops, %d inverters' % (chain, flops, inverters))
        output.write('%x %x %x\n' % (length, invert, clock == 'pclk'))
sys.exit(0 if ok else 1)
PYTHON
[ $traced -ne 2 ] || fail "cells of $netlist have no model"
[ -s "$work/chains.mem" ] || fail "no chain table from $chains"

# simulation
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$root/tests/scan/scan_shift_tb.sv" "$cells" "$work/physical.v" $sram_models "$netlist" > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$work/compile.log" | tail -20; fail "iverilog could not build the bench, see $work/compile.log"; }
vvp -n "$work/scan_shift.vvp" "+chains=$work/chains.mem" > "$work/sim.log" 2>&1 \
  || { tail -20 "$work/sim.log"; fail "simulation stopped, see $work/sim.log"; }
grep '^scan_shift\|^SCAN' "$work/sim.log"
grep -qx 'SCAN PASS' "$work/sim.log" || fail "a chain does not shift, see $work/sim.log"
[ $traced -eq 0 ] || fail "the chains in $netlist do not match $chains"
echo "scan_shift: pass, 16 chains shift on $netlist"
