#!/usr/bin/env bash
# usage: run_stage.sh STAGE SCRIPT INPUT_DB OUTPUT_DB [CHECK]
set -uo pipefail

stage=$1
script=$2
export INPUT_DB=$3
export OUTPUT_DB=$4
check=${5:-}
log_dir=$RESULTS_DIR/logs
log=$log_dir/$stage.log
mkdir -p "$log_dir" "$REPORTS_DIR"
rm -f "$OUTPUT_DB"

fail() {
  echo "run_stage: $stage FAILED: $*" >&2
  rm -f "$OUTPUT_DB"
  exit 1
}

[ -f "$script" ] || fail "no script $script"
[ -f "$INPUT_DB" ] || fail "no input $INPUT_DB"

# stage
start=$(date +%s)
openroad -exit -no_init -threads "${FLOW_THREADS:-8}" "$script" > "$log" 2>&1
status=$?
echo "run_stage: $stage took $(( $(date +%s) - start )) s, log $log"
[ $status -eq 0 ] || { tail -n 20 "$log" >&2; fail "openroad exited with $status"; }
[ -s "$OUTPUT_DB" ] || fail "no output database $OUTPUT_DB"

# log
# A constraint that names nothing is only a warning in OpenSTA, so it is
# turned into a failure here.
grep -E '^\[ERROR|^Error' "$log" >&2 && fail "errors in the log"
grep -E '^\[WARNING STA-0[34][0-9][0-9]\] .*(not found|no valid objects)' "$log" >&2 \
  && fail "constraints name objects that do not exist"

# checks on the output
if [ -n "$check" ]; then
  check_log=$log_dir/${stage}_check.log
  INPUT_DB=$OUTPUT_DB FLOW_CHECK=$check \
    openroad -exit -no_init -threads "${FLOW_THREADS:-8}" "$SCRIPTS_DIR/flow_checks.tcl" > "$check_log" 2>&1
  status=$?
  grep '^flow_checks:' "$check_log"
  [ $status -eq 0 ] || { tail -n 20 "$check_log" >&2; fail "check $check failed, log $check_log"; }
  grep -q "^flow_checks: PASS $check" "$check_log" || fail "check $check did not finish, log $check_log"
fi
exit 0
