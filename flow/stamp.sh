#!/bin/sh
# Usage: stamp.sh STAMP FILE... -- SETTING...
# Rewrites STAMP only when the content of its inputs changes, so that make redoes a stage
# on a change of content and not of date.
set -e
stamp=$1
shift
digest=$(
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sha256sum "$1"
    shift
  done
  [ $# -gt 0 ] && shift
  printf '%s\n' "$@"
)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  printf '%s\n' "$digest" > "$stamp"
fi
