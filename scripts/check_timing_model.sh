#!/usr/bin/env bash
# usage: MODEL_LIBS_SS="..." MODEL_LIBS_FF="..." check_timing_model.sh VIEWS_DIR [MODEL.lib]
# With a model given, only SS is timed, against that file.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=${1:-$root/build/flow/views}
model=${2:-}
work=${MODEL_WORK:-$root/build/checks/timing_model}
corners=${MODEL_CORNERS:-SS FF}
[ -n "$model" ] && corners=SS

fail() {
  echo "timing_model: FAIL $*"
  exit 1
}

command -v sta > /dev/null || fail "no sta on the path"
[ -d "$views" ] || fail "no views folder $views"
mkdir -p "$work"

failed=""
for corner in $corners; do
  libs_name=MODEL_LIBS_$corner
  libs=${!libs_name:-}
  [ -n "$libs" ] || fail "set $libs_name to the libraries of $corner"
  export MODEL_CORNER=$corner MODEL_LIBS="$libs" VIEWS_DIR=$views MODEL_WORK=$work
  [ -n "$model" ] && export MODEL_LIB=$model

  # flat design, then the model; one sta at a time
  for side in flat model; do
    log=$work/${side}_$corner.log
    MODEL_SIDE=$side timeout 1800 sta -no_splash -exit "$root/scripts/check_timing_model.tcl" > "$log" 2>&1
    status=$?
    if [ $side = model ]; then
      echo "timing_model: $corner"
      grep -v -E '^\[?(Warning|WARNING|INFO)|^$' "$log" | sed -n '/^group /,$p'
    fi
    if [ $status -ne 0 ]; then
      [ $side = model ] && grep -q '^group ' "$log" || grep '^timing_model: FAIL' "$log" || tail -n 5 "$log"
      failed="$failed $corner/$side"
      break
    fi
    grep -q '^Error' "$log" && { grep '^Error' "$log"; failed="$failed $corner/$side"; break; }
  done
done

[ -z "$failed" ] || fail "at$failed, logs in $work"
echo "timing_model: pass at $corners"
