#!/bin/sh
# stamp.sh STAMP FILE...: rewrites STAMP only when the content of the files changed
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  printf '%s\n' "$new" > "$stamp"
fi
