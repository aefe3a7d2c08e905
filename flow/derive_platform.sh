#!/usr/bin/env bash
# Derives the seven-layer ASAP7 platform by deleting M8, M9, V7, V8, V9 and the
# pad layer from a copy of the installed one. Nothing is added or rewritten.
set -euo pipefail

source_dir=${1:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
target_dir=${2:-build/platform/asap7_m7}

removed='M8|M9|V7|V8|V9|Pad'
export word="(^|[^A-Za-z0-9])($removed)([^A-Za-z0-9]|\$)"

[ -f "$source_dir/lef/asap7_tech_1x_201209.lef" ] || { echo "derive_platform: no ASAP7 platform in $source_dir" >&2; exit 1; }

# fresh copy
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -r "$source_dir" "$target_dir"
chmod -R u+w "$target_dir"

drop_lines() {
  awk -v word="$word" '$0 !~ word' "$1" > "$1.tmp"
  mv "$1.tmp" "$1"
}

# technology LEF
# A LAYER, VIA or VIARULE block goes whole when it is one of the removed layers
# or when any of its lines names one. Other lines go when they name one.
tech_lef="$target_dir/lef/asap7_tech_1x_201209.lef"
awk -v word="$word" '
  block == "" && $1 ~ /^(LAYER|VIA|VIARULE)$/ && $0 !~ /;/ {
    block = $2; text = $0 "\n"; hit = ($0 ~ word); next
  }
  block != "" {
    text = text $0 "\n"
    if ($0 ~ word) hit = 1
    if ($1 == "END" && $2 == block) {
      if (!hit) printf "%s", text
      block = ""
    }
    next
  }
  $0 !~ word
' "$tech_lef" > "$tech_lef.tmp"
mv "$tech_lef.tmp" "$tech_lef"

# klayout layer properties
layer_properties="$target_dir/KLayout/asap7.lyp"
awk -v word="$word" '
  /^ *<properties>/ { inside = 1; text = $0 "\n"; hit = 0; next }
  inside {
    text = text $0 "\n"
    if ($0 ~ /<name>/ && $0 ~ word) hit = 1
    if ($0 ~ /^ *<\/properties>/) {
      if (!hit) printf "%s", text
      inside = 0
    }
    next
  }
  { print }
' "$layer_properties" > "$layer_properties.tmp"
mv "$layer_properties.tmp" "$layer_properties"

# klayout technology
# The LEF/DEF layer map is one line, so only its entries for the removed
# layers are taken out of it.
technology="$target_dir/KLayout/asap7.lyt"
awk -v word="$word" '
  /<layer-map>layer_map\(/ {
    head = $0; sub(/layer_map\(.*/, "", head)
    tail = $0; sub(/.*\)<\/layer-map>/, "", tail)
    body = $0; sub(/.*layer_map\(/, "", body); sub(/\)<\/layer-map>.*/, "", body)
    count = split(body, entries, ";")
    kept = ""
    for (i = 1; i <= count; i++) {
      name = entries[i]; gsub(/^'"'"'| :.*$/, "", name); sub(/\..*/, "", name)
      if (name ~ ("^(" removed ")$")) continue
      kept = kept (kept == "" ? "" : ";") entries[i]
    }
    print head "layer_map(" kept ")</layer-map>" tail
    next
  }
  $0 !~ word
' removed="$removed" "$technology" > "$technology.tmp"
mv "$technology.tmp" "$technology"

# openroad scripts
drop_lines "$target_dir/setRC.tcl"
drop_lines "$target_dir/fastroute.tcl"
drop_lines "$target_dir/openRoad/make_tracks.tcl"
for grid in "$target_dir"/openRoad/pdn/*; do
  drop_lines "$grid"
done

# anything else that names a removed layer
# The DRC deck stays as installed because it must run unedited. The OpenLane
# configuration is not read by this flow, and its RC lists are single Tcl
# strings that cannot lose a line without breaking.
others=$(grep -rlIE "$word" "$target_dir" | grep -v -e '/drc/asap7.lydrc$' -e '/openlane/' || true)
for file in $others; do
  case "$file" in
    "$tech_lef"|"$layer_properties"|"$technology") ;;
    *) drop_lines "$file" ;;
  esac
done

echo "derive_platform: $target_dir"
