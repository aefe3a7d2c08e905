#!/usr/bin/env bash
# Fails unless the derived platform equals the installed one less lines that
# belong to M8, M9, V7, V8, V9 or the pad layer.
set -uo pipefail

source_dir=${1:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
target_dir=${2:-build/platform/asap7_m7}

removed='M8|M9|V7|V8|V9|Pad'
word="(^|[^A-Za-z0-9])($removed)([^A-Za-z0-9]|\$)"
failures=0
deleted_total=0
changed_files=0

fail() {
  echo "check_platform: FAIL $*"
  failures=$((failures + 1))
}

[ -d "$source_dir" ] || { echo "check_platform: FAIL no platform at $source_dir"; exit 1; }
[ -d "$target_dir" ] || { echo "check_platform: FAIL no derived platform at $target_dir"; exit 1; }

# same files
diff <(cd "$source_dir" && find . -type f | sort) <(cd "$target_dir" && find . -type f | sort) > /tmp/check_platform.$$ \
  || { fail "file lists differ:"; cat /tmp/check_platform.$$; }
rm -f /tmp/check_platform.$$

# each changed file
# Files are compared as units: a LEF block (LAYER, VIA, VIARULE, SITE, MACRO up
# to its END) or a layer properties block counts as one unit, any other line as
# one. Every unit that is gone must name a removed layer, and only the layer map
# line may change, by losing entries of removed layers.
fold() {
  awk '
    {
      split($0, field, /[ \t]+/)
      key = (field[1] == "") ? field[2] : field[1]
      name = (field[1] == "") ? field[3] : field[2]
    }
    open == "" && key ~ /^(LAYER|VIA|VIARULE|SITE|MACRO)$/ && $0 !~ /;/ { open = name; unit = $0; next }
    open == "" && /^ *<properties>/ { open = "<properties>"; unit = $0; next }
    open != "" {
      unit = unit "\037" $0
      if ((open == "<properties>" && /^ *<\/properties>/) || (open != "<properties>" && key == "END" && name == open)) {
        print unit
        open = ""
      }
      next
    }
    { print }
    END { if (open != "") print unit }
  ' "$1"
}

while read -r file; do
  original="$source_dir/$file"
  derived="$target_dir/$file"
  [ -f "$derived" ] || continue
  cmp -s "$original" "$derived" && continue
  changed_files=$((changed_files + 1))
  if ! grep -qI . "$original"; then
    fail "$file: binary file changed"
    continue
  fi

  report=$(diff -d <(fold "$original") <(fold "$derived") | awk -v word="$word" -v removed="$removed" '
    /^[0-9]+(,[0-9]+)?d[0-9]+$/ { changed = ""; next }
    /^[0-9]+c[0-9]+$/ { changed = $0; next }
    /^[0-9]/ { print "hunk that adds or replaces units: " $0; next }
    /^---$/ { next }
    /^</ && changed == "" {
      unit = substr($0, 3)
      lines += split(unit, parts, "\037")
      units++
      if (unit !~ word) { gsub(/\037/, " | ", unit); print "deleted without a removed layer: " substr(unit, 1, 160) }
      next
    }
    /^</ { old = substr($0, 3); next }
    /^>/ && changed != "" {
      # a layer map line may lose entries for removed layers only
      new = substr($0, 3)
      if (old !~ /layer_map\(/) { print "rewritten: " substr(new, 1, 160); changed = ""; next }
      count_old = split(old, entries_old, ";"); count_new = split(new, entries_new, ";")
      j = 1
      for (i = 1; i <= count_old; i++) {
        if (j <= count_new && entries_new[j] == entries_old[i]) { j++; continue }
        probe = entries_old[i]; gsub(/^.*layer_map\(|^\047|[ .:].*$/, "", probe)
        if (probe !~ ("^(" removed ")$")) print "layer map loses an entry of " probe
        else dropped++
      }
      if (j <= count_new) print "layer map gains entries"
      changed = ""
      next
    }
    /^>/ { print "added: " substr($0, 3, 160); next }
    END { print "deleted " lines + 0 " lines in " units + 0 " units, dropped " dropped + 0 " layer map entries" }
  ')
  summary=$(echo "$report" | tail -n 1)
  problems=$(echo "$report" | sed '$d' | grep -c .)
  echo "$report" | sed '$d' | grep . | sed "s|^|check_platform: FAIL $file: |"
  failures=$((failures + problems))
  deleted_total=$((deleted_total + $(echo "$summary" | awk '{print $2}')))
  echo "check_platform: $file: $summary"
done < <(cd "$source_dir" && find . -type f | sort | sed 's|^\./||')

# no removed name left
# The DRC deck must stay as installed, and the OpenLane configuration is
# not read by this flow, so both keep their names and must be unchanged.
left=$(grep -rnIE "$word" "$target_dir" | grep -v -e '/drc/asap7.lydrc:' -e '/openlane/')
[ -z "$left" ] || { fail "removed layers still named:"; echo "$left" | head -20; }
for kept in drc/asap7.lydrc openlane/config.tcl; do
  cmp -s "$source_dir/$kept" "$target_dir/$kept" || fail "$kept differs from the installed platform"
done

# the seven layers are all there
for layer in M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6; do
  grep -qE "^LAYER $layer\$" "$target_dir/lef/asap7_tech_1x_201209.lef" || fail "technology LEF lost $layer"
done

if [ "$failures" -ne 0 ] || [ "$changed_files" -eq 0 ]; then
  echo "check_platform: FAIL ($failures problems, $changed_files files changed)"
  exit 1
fi
echo "check_platform: PASS ($changed_files files changed, $deleted_total lines deleted, nothing added)"
