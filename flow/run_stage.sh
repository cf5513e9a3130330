#!/usr/bin/env bash
# usage: run_stage.sh STAMP 'COMMAND' INPUT...
# the command runs only when the content of its inputs differs from its last good run
set -euo pipefail

stamp=$1
command=$2
shift 2

for input in "$@"; do
    [ -r "$input" ] || { echo "run_stage: input $input is missing" >&2; exit 2; }
done

digest=$( { echo "$command"; for input in "$@"; do echo "$input"; sha256sum < "$input"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "run_stage: $(basename "$stamp") is up to date"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
eval "$command"
echo "$digest" > "$stamp"
echo "run_stage: $(basename "$stamp") done in $(( $(date +%s) - start )) s"
