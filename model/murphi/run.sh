#!/bin/sh
# Protocol models

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
threads=4
limit=300
status=0

mkdir -p "$build"

# Check the checker is installed
if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL: rumur not found (apt-get install rumur)"
    exit 1
fi

for model in fill_evict slice_pipeline; do
    echo "== $model: generating and compiling"
    log=$build/$model.log

    # Generate and compile the verifier
    if ! rumur --threads $threads --deadlock-detection stuck \
            --output "$build/$model.c" "$here/$model.m" > "$build/$model.rumur.log" 2>&1 ||
       ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread > "$build/$model.cc.log" 2>&1; then
        echo "FAIL: $model does not build, see $build/$model.rumur.log and $build/$model.cc.log"
        status=1
        continue
    fi

    # Run it under the time limit
    echo "== $model: checking (limit ${limit} s, $threads threads)"
    start=$(date +%s)
    timeout $limit "$build/$model" > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | awk '{print $1}')

    # Report the verdict
    if [ $code -eq 124 ]; then
        echo "FAIL: $model timed out after $seconds s"
        status=1
    elif [ $code -ne 0 ] || ! grep -q 'No error found' "$log"; then
        grep -A2 'error trace for the error' "$log" | tail -1
        echo "FAIL: $model, ${states:-unknown} states, $seconds s, trace in $log"
        status=1
    else
        echo "PASS: $model, $states states, $seconds s"
    fi
done

exit $status
