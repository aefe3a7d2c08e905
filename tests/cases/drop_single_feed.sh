#!/usr/bin/env bash
# Writes feed points with one point a net and a power table with the eight
# SRAMs alone, at their model's 2.69 mW, so that all of it enters at a corner.
set -euo pipefail

sources=$1
out_sources=$2
out_table=$3
[ -f "$sources" ] || { echo "drop_single_feed: no feed points $sources"; exit 1; }

awk '
  /^sources\.(VDD|VSS) = \[/ { print; getline; sub(/,$/, ""); print; print "]"; skip = 1; next }
  skip && /^\]/ { skip = 0; next }
  !skip { print }
' "$sources" > "$out_sources"
[ "$(grep -c '^  \["M' "$out_sources")" -eq 2 ] || { echo "drop_single_feed: expected two feed points"; exit 1; }

printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > "$out_table"
for name in 'g_lane[0].u_lane.u_block_buffer.u_macro' 'g_lane[1].u_lane.u_block_buffer.u_macro' \
    'g_lane[0].u_lane.u_interleaver.u_macro' 'g_lane[1].u_lane.u_interleaver.u_macro' \
    'u_stager.u_slot0.u_macro' 'u_stager.u_slot1.u_macro' \
    'u_loader.u_store.g_slot[0].u_sram.u_macro' 'u_loader.u_store.g_slot[1].u_sram.u_macro'; do
  printf '%s\tfakeram\t0.00269\t0\t0\t0.00269\n' "$name" >> "$out_table"
done
echo "drop_single_feed: one feed point a net, eight SRAMs loaded"
