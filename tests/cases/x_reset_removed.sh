#!/usr/bin/env bash
# Writes a copy of capacity_unit.sv whose rsp_valid has no reset.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
copy=$1
mkdir -p "$(dirname "$copy")"
[ "$(basename "$copy")" = capacity_unit.sv ] || { echo "x_reset_removed: the copy must be named capacity_unit.sv"; exit 1; }

sed "0,/^ *rsp_valid <= 1'b0;/{//d}" "$root/rtl/capacity_unit.sv" > "$copy"
if cmp -s "$root/rtl/capacity_unit.sv" "$copy"; then
  echo "x_reset_removed: nothing changed"
  exit 1
fi
echo "x_reset_removed: $copy has no reset of rsp_valid"
