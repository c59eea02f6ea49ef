#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
limit=300
threads=4
mkdir -p "$out"

failed=0

run_model() {
    local name=$1
    local source=$2

    if ! rumur --threads $threads --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
        echo "model $name: rumur failed, see $out/$name.rumur.log"
        failed=1
        return
    fi
    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
        echo "model $name: compile failed, see $out/$name.cc.log"
        failed=1
        return
    fi

    local start=$SECONDS
    timeout $limit "$out/$name" > "$out/$name.log" 2>&1
    local status=$?
    local elapsed=$((SECONDS - start))
    local explored
    explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

    if [ $status -eq 124 ]; then
        echo "model $name: FAIL, not finished within $limit s"
        failed=1
    elif [ $status -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
        echo "model $name: FAIL ($elapsed s), see $out/$name.log"
        grep -v 'thread\|liveness constraints' "$out/$name.log" | grep -m 3 -i 'failed\|violated\|deadlock\|error'
        failed=1
    else
        echo "model $name: pass, $explored (wall $elapsed s)"
    fi
}

# WALK MESSAGES
run_model walk_messages "$root/model/walk_messages.m"

# SLICE PIPELINE
# Two sizes: two walks and two requests for the in-flight check, then one walk
# and three requests so that two requests can wait for a walk entry.
run_model slice_pipeline "$root/model/slice_pipeline.m"

sed -e 's/^  WALKS: [0-9]*;/  WALKS: 1;/' \
    -e 's/^  ENTRIES: [0-9]*;/  ENTRIES: 3;/' \
    "$root/model/slice_pipeline.m" > "$out/slice_pipeline_waiting.m"
if [ "$(grep -c -E '^  (WALKS: 1|ENTRIES: 3);' "$out/slice_pipeline_waiting.m")" -ne 2 ]; then
    echo "model slice_pipeline_waiting: FAIL, sizes not found in slice_pipeline.m"
    failed=1
else
    run_model slice_pipeline_waiting "$out/slice_pipeline_waiting.m"
fi

exit $failed
