#!/usr/bin/env bash
# Usage: stamp.sh KEY_FILE FILE... [-- WORD...]
# Writes a hash of the files' contents and the words to KEY_FILE, and leaves
# the file untouched when the hash is unchanged, so that make rebuilds a
# stage only when the content of its inputs changes.
set -euo pipefail

key_file=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

key=$(
  {
    for file in "${files[@]}"; do
      if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
      fi
      printf '%s %s\n' "$(sha256sum < "$file" | cut -c1-64)" "$file"
    done
    printf '%s\n' "$*"
  } | sha256sum | cut -c1-64
)

mkdir -p "$(dirname "$key_file")"
if [ ! -f "$key_file" ] || [ "$(cat "$key_file")" != "$key" ]; then
  echo "$key" > "$key_file"
fi
