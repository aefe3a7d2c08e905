#!/usr/bin/env bash
# usage: drop_check.sh DB POWER_TSV LIBERTY WORK_DIR [SOURCES]
# Static drop of VDD and VSS against the limits' ir_drop_pct, by the flow's
# own analysis (scripts/ir_probe.tcl), with each SRAM counted at its model's
# power plus the limits' macro_mw: a cross-check of sign-off's drop check by
# another analysis of the same currents. POWER_TSV is the power table that
# sign-off's power check writes; LIBERTY is a cell library of the same
# corner, whose VDD sets the currents and the share.
set -uo pipefail

db=${1:-}
table=${2:-}
liberty=${3:-}
work=${4:-}
sources=${5:-signoff/power_sources.toml}
limits=${LIMITS:-signoff/frame_builder.limits.toml}
fail() {
  echo "drop_check: FAIL $*"
  exit 1
}
[ -n "$db" ] && [ -n "$table" ] && [ -n "$liberty" ] && [ -n "$work" ] \
  || fail "usage: drop_check.sh DB POWER_TSV LIBERTY WORK_DIR [SOURCES]"
for file in "$db" "$table" "$liberty" "$sources" "$limits"; do
  [ -r "$file" ] || fail "cannot read $file"
done
command -v openroad > /dev/null || fail "no openroad on the path"
limit=$(sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' "$limits")
[ -n "$limit" ] || fail "no ir_drop_pct in $limits"
volts=$(gzip -cdf "$liberty" | sed -n 's/.*voltage_map *( *VDD *, *\([0-9.]*\) *).*/\1/p' | head -n 1)
[ -n "$volts" ] || fail "no VDD voltage_map in $liberty"
probe=$(cd "$(dirname "$0")" && pwd)/ir_probe.tcl
mkdir -p "$work"

# both nets side by side
for net in VDD VSS; do
  INPUT_DB=$db POWER_TSV=$table NET=$net SOURCES=$sources LIMITS=$limits VOLTS=$volts \
    VOLTAGE_OUT=$work/$net.voltage.csv openroad -exit -no_init -threads 1 "$probe" > "$work/$net.log" 2>&1 &
  eval "pid_$net=$!"
done
failed=0
for net in VDD VSS; do
  eval "wait \$pid_$net" || fail "$net analysis stopped, see $work/$net.log"
done

echo "drop_check: $volts V, limit $limit%"
for net in VDD VSS; do
  log=$work/$net.log
  load=$(grep '^ir_probe: [0-9]* instances' "$log") || fail "$net: no load line in $log"
  line=$(grep "^ir_probe: $net worst" "$log") || fail "$net: no worst point in $log"
  percent=$(sed -n 's/.*(\([0-9.]*\)%).*/\1/p' <<< "$line")
  [ -n "$percent" ] || fail "$net: cannot read '$line'"
  where=${line#*) at }
  echo "drop_check: $net load ${load#ir_probe: }"
  if awk -v p="$percent" -v l="$limit" 'BEGIN { exit !(p <= l) }'; then
    echo "drop_check: $net $percent% at $where, within $limit%"
  else
    echo "drop_check: FAIL $net $percent% at $where, above $limit%"
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1
echo "drop_check: pass"
