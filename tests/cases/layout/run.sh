#!/usr/bin/env bash
# Runs scripts/check_layout.tcl on the database given and on one broken copy per case.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
database=${1:-$root/build/flow/3_2_scan_stitch.odb}
scratch=${LAYOUT_CASES_DIR:-$root/build/layout-cases}
mkdir -p "$scratch"
[ -f "$database" ] || { echo "layout cases: no database $database"; exit 1; }

passed=0
failed=0
CHECK_NETLIST=${CHECK_NETLIST:-$(dirname "$database")/1_synth.v}
export CHECK_NETLIST

if CHECK_DB=$database openroad -exit -no_init "$root/scripts/check_layout.tcl" > "$scratch/good.log" 2>&1; then
  echo "layout cases: good database passes"
  passed=$((passed + 1))
else
  echo "layout cases: good database fails, see $scratch/good.log"
  failed=$((failed + 1))
fi

for case in "$root"/tests/cases/layout/*.tcl; do
  name=$(basename "$case" .tcl)
  expect=$(sed -n 's/^# expect //p' "$case")
  if ! CHECK_DB=$database CASE_DB=$scratch/$name.odb openroad -exit -no_init "$case" > "$scratch/$name.make.log" 2>&1; then
    echo "layout cases: $name could not be built, see $scratch/$name.make.log"
    failed=$((failed + 1))
    continue
  fi
  CHECK_DB=$scratch/$name.odb openroad -exit -no_init "$root/scripts/check_layout.tcl" > "$scratch/$name.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "FAIL $expect:" "$scratch/$name.log"; then
    echo "layout cases: $name fails $expect as it must"
    passed=$((passed + 1))
  else
    echo "layout cases: $name did not fail $expect (exit $status), see $scratch/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
