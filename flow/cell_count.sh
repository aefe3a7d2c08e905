#!/usr/bin/env bash
# usage: cell_count.sh SYNTH_STAT
set -euo pipefail

stat=${1:-build/flow/reports/synth_stat.txt}
[ -f "$stat" ] || { echo "cell_count: no report $stat" >&2; exit 1; }

awk '
  $1 ~ /^[0-9]+$/ && $3 ~ /_ASAP7_75t_|^fakeram/ {
    count = $1; area = $2; cell = $3
    cells += count; total_area += area
    if (cell ~ /^fakeram/) { macros += count; macro_area += area; next }
    flavour = cell; sub(/.*_ASAP7_75t_/, "", flavour)
    by_flavour[flavour] += count
    if (cell ~ /^(DFF|SDF|ASYNC_DFF|DHL|DLL)/) flops += count
    if (cell ~ /^ICG/) gates += count
  }
  END {
    if (cells == 0) { print "cell_count: no cells in the report"; exit 1 }
    logic = cells - macros
    printf "cells          %7d\n", cells
    printf "  macros       %7d\n", macros
    printf "  logic        %7d\n", logic
    printf "  flip-flops   %7d\n", flops
    printf "  clock gates  %7d\n", gates
    split("L R SL", order, " ")
    for (i = 1; i <= 3; i++) {
      name = order[i] == "L" ? "LVT" : order[i] == "R" ? "RVT" : "SLVT"
      printf "  %-12s %7d  %5.1f%% of logic cells\n", name, by_flavour[order[i]], 100 * by_flavour[order[i]] / logic
    }
    printf "area (um2)     %9.1f\n", total_area
    printf "  macros       %9.1f\n", macro_area
    printf "  logic        %9.1f\n", total_area - macro_area
  }
' "$stat"
