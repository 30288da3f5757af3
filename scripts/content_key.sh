#!/usr/bin/env bash
# ======================================================================
# content_key.sh : stage key rewritten only when its inputs change
# ======================================================================
# usage: scripts/content_key.sh KEY_FILE SETTINGS FILE...
set -euo pipefail

key_file=$1
settings=$2
shift 2

for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "content_key: missing input $file" >&2
    exit 1
  fi
done

key=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$key_file")"
if [[ ! -f $key_file || $(cat "$key_file") != "$key" ]]; then
  echo "$key" > "$key_file"
  echo "content_key: $(basename "$key_file" .key) inputs changed"
fi
