#!/usr/bin/env bash
# usage: hash_inputs.sh HASH_FILE FILE... [-- SETTING...]
# Rewrites HASH_FILE only when the content of the files or the settings change,
# so that make reruns a stage on content and never on dates.
set -euo pipefail

hash_file=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "hash_inputs: missing input $file" >&2; exit 1; }
done

new=$( { sha256sum "${files[@]}" | awk '{print $1}'; printf '%s\n' "$@"; } | sha256sum | awk '{print $1}')
mkdir -p "$(dirname "$hash_file")"
if [ ! -f "$hash_file" ] || [ "$(cat "$hash_file")" != "$new" ]; then
  echo "$new" > "$hash_file"
fi
