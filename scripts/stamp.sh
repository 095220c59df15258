#!/usr/bin/env bash
# Content stamp for a flow stage
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 STAMP.hash FILE..." >&2
  exit 2
fi
stamp=$1
shift

# Hash every input by name and content
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

# Touch the stamp only when the digest moves, so that make redoes the stage
# on a change of content and never on a change of date.
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
echo "$digest" > "$stamp"
echo "stamp: $stamp changed"
