#!/bin/sh
# ------------------------------------------------------------------
# stage.sh
# Runs a flow stage when the hash of its inputs changed
# ------------------------------------------------------------------
# stage.sh NAME "INPUT FILES" COMMAND...

set -e
name=$1
inputs=$2
shift 2
out=${FLOW_OUT:-build/flow/rlm}
mkdir -p $out/logs
stamp=$out/$name.sha1

for file in $inputs; do
    [ -f "$file" ] || { echo "$name: missing input $file" >&2; exit 1; }
done
sum=$( (echo "$*"; sha1sum $inputs) | sha1sum | cut -c1-40)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    echo "$name: inputs unchanged, kept"
    exit 0
fi

rm -f "$stamp"
echo "$name: running"
start=$(date +%s)
if ! "$@" > $out/logs/$name.log 2>&1; then
    tail -n 30 $out/logs/$name.log >&2
    echo "$name: failed, see $out/logs/$name.log" >&2
    exit 1
fi
echo "$name: done in $(( $(date +%s) - start )) s"
echo "$sum" > "$stamp"
