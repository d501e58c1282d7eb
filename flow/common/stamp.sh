#!/usr/bin/env bash
# =============================================================================
# stamp.sh   Rewrite a stage stamp when its inputs' content changes
# =============================================================================
# Usage: stamp.sh STAMP INPUT...
set -euo pipefail

stamp=$1
shift

# A missing input fails here, so make never runs a stage on half its inputs.
for input in "$@"; do
  if [[ ! -f $input ]]; then
    echo "stamp.sh: missing input $input" >&2
    exit 1
  fi
done

digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
  echo "$digest" > "$stamp"
fi
