#!/bin/sh
# ----------------------------------------------------------------------
# stage.sh : run a flow stage unless its inputs are unchanged
# ----------------------------------------------------------------------

# Usage: stage.sh NAME OUTPUT INPUT... -- COMMAND...
set -eu

name=$1
output=$2
shift 2

inputs=""
while [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

mkdir -p "$BUILD_DIR"
stamp="$BUILD_DIR/$name.sha256"
log="$BUILD_DIR/$name.log"

# Content hashes, so a touched but unchanged file reruns nothing
digest=$(sha256sum $inputs | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: inputs unchanged, skipped"
  exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
if ! "$@" > "$log" 2>&1; then
  tail -20 "$log"
  echo "$name: FAILED"
  exit 1
fi
[ -f "$output" ] || { echo "$name: no $output written"; exit 1; }
echo "$digest" > "$stamp"
grep -E '^(floorplan|scan|report|ci|slew|clone_gates|post): ' "$log" || true
echo "$name: done"
