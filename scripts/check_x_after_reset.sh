#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_WORK:-$root/build/checks/xcheck}

fail() {
  echo "x_after_reset: FAIL $*"
  exit 1
}

for tool in iverilog vvp yosys jq; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -f "$root/design.json" ] || fail "no design.json in $root"
mkdir -p "$work"
cd "$root"

# sources, with any file given on the command line in place of its namesake
mapfile -t sources < <(jq -r '.files[]' design.json)
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no files"
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no file $replacement"
  found=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "$(basename "$replacement")" ]; then
      sources[$index]=$(cd "$(dirname "$replacement")" && pwd)/$(basename "$replacement")
      found=1
      echo "x_after_reset: $replacement replaces rtl/$(basename "$replacement")"
    fi
  done
  [ $found -eq 1 ] || fail "$replacement replaces no file of design.json"
done
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "no file $source"
done
models=(sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_256x256.v)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no model $model"
done
bench=tests/xcheck/x_after_reset_tb.sv

# Icarus cannot take a variable index into a packed array of arrays when a
# further select follows. The modules it rejects are elaborated by Yosys
# (read_slang, proc) and written back as plain Verilog, where an if becomes
# ?: and so passes on an X that the RTL's if would have hidden.
iverilog -g2012 -o "$work/probe.vvp" -s x_after_reset_tb "$bench" "${sources[@]}" "${models[@]}" \
  > "$work/probe.log" 2>&1 || true
grep -q "^$bench:[0-9]*: error" "$work/probe.log" && { grep "^$bench" "$work/probe.log" | head; fail "Icarus cannot read $bench"; }
mapfile -t rejected < <(sed -n 's/^\([^:]*\.s\?v\):[0-9]*: error:.*/\1/p' "$work/probe.log" | sort -u)
if [ ${#rejected[@]} -gt 0 ]; then
  selection=()
  for file in "${rejected[@]}"; do
    module=$(basename "$file" | sed 's/\.s\?v$//')
    grep -q "^module $module\b" "$file" || fail "Icarus rejects $file, whose module is not $module"
    selection+=("$module\$*")
    echo "x_after_reset: $module through Yosys, which Icarus cannot read"
  done
  blackboxes=""
  for model in "${models[@]}"; do
    blackboxes+=" --blackboxed-module $(basename "$model" .v)"
  done
  yosys -q -l "$work/convert.log" -p "read_slang --keep-hierarchy $blackboxes ${sources[*]} ${models[*]} --top frame_builder; proc; bwmuxmap; select ${selection[*]}; write_verilog -noattr -selected $work/converted.v" \
    > /dev/null 2>&1 || fail "Yosys could not elaborate the RTL, see $work/convert.log"

  # one elaborated module for each rejected file, named as in the RTL
  for module in "${selection[@]}"; do
    count=$(grep -c "^module \\\\${module%\$\*}\\$" "$work/converted.v" || true)
    [ "$count" = 1 ] || fail "Yosys gave $count versions of ${module%\$\*}"
  done
  sed -i 's/\\\([A-Za-z_][A-Za-z0-9_]*\)\$frame_builder[^ ]* /\1 /g' "$work/converted.v"
  kept=()
  for source in "${sources[@]}"; do
    printf '%s\n' "${rejected[@]}" | grep -qx "$source" || kept+=("$source")
  done
  sources=("${kept[@]}" "$work/converted.v")
fi

# simulation
iverilog -g2012 -o "$work/x_after_reset.vvp" -s x_after_reset_tb "$bench" "${sources[@]}" "${models[@]}" \
  > "$work/compile.log" 2>&1 \
  || { grep error "$work/compile.log" | head -20; fail "iverilog could not build the bench, see $work/compile.log"; }
vvp -n "$work/x_after_reset.vvp" > "$work/sim.log" 2>&1 \
  || { tail -20 "$work/sim.log"; fail "simulation stopped, see $work/sim.log"; }
grep '^x_after_reset\|^XCHECK' "$work/sim.log"
grep -qx 'XCHECK PASS' "$work/sim.log" || fail "control outputs unknown after reset, see $work/sim.log"
echo "x_after_reset: pass"
