#!/usr/bin/env bash
# Content stamp for a flow stage
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 STAMP.hash FILE..." >&2
  exit 2
fi
stamp=$1
shift

# Check the inputs
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

# Hash every input by name and content
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only when the digest changes. Make then reruns the stage
# when an input's content changes, not when its date does.
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
echo "$digest" > "$stamp"
echo "stamp: $stamp changed"
