#!/bin/sh
# Content stamp of a stage: stamp.sh STAMP SETTINGS FILE...
# STAMP holds one hash of the settings string and of every input file's name and content.
# It is rewritten only when that hash changes, so make redoes a stage on changed content
# and never on a newer date alone. A missing input hashes as missing.
set -eu
stamp=$1
settings=$2
shift 2
hash=$(
  {
    printf '%s\n' "$settings"
    for file in "$@"; do
      if [ -f "$file" ]; then
        printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
      else
        printf '%s missing\n' "$file"
      fi
    done
  } | sha256sum | cut -d' ' -f1
)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$hash" > "$stamp"
