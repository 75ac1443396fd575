#!/usr/bin/env bash
# Usage: stage.sh STAMP INPUT... -- COMMAND...
# Runs COMMAND when the content of the inputs or the command line differs from
# the last successful run, whatever the files' dates. A folder counts as all
# the files below it.
set -euo pipefail

stamp=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [ ! -e "$input" ]; then
    echo "stage.sh: input $input is missing" >&2
    exit 1
  fi
done

hash=$(
  {
    printf '%s\n' "$*"
    find "${inputs[@]}" -type f -print0 | sort -z | xargs -0 -r sha256sum
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$(basename "$stamp" .stamp): up to date"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$hash" > "$stamp"
