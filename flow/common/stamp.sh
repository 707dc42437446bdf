#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs has changed since its last good run.
# Usage: stamp.sh STAMP_FILE OUTPUT "SETTINGS" INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
output=$2
settings=$3
shift 3

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stamp.sh: no command after --" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stamp.sh: missing input $input" >&2
    exit 1
  fi
done

# The sum covers each input's name and content and the stage's settings, never dates
sum=$( { printf '%s\n' "$settings"; for input in "${inputs[@]}"; do printf '%s ' "$input"; sha1sum < "$input"; done; } | sha1sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  echo "$(basename "$stamp"): inputs unchanged, kept $output"
  exit 0
fi

rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
