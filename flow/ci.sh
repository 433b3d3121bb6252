#!/usr/bin/env bash
# Every step runs, whatever the one before gave, and the closing line counts them.
set -u
threads=${THREADS:-8}
results=build/ci
rm -rf "$results"
mkdir -p "$results"
order=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$results/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee "$results/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" | tee "$results/$name.result"
    fi
}

# The sign-off bench, the short simulations, and the flow with its checks run side by side, since each of
# the three is mostly one process at a time.
order+=(signoff-bench)
step signoff-bench signoff run signoff/a2a_seq.toml --only lock,design,bench,coverage,mutants -j "$threads" &

order+=(model-tests clock-controllers turnaround reset-status)
{
    step model-tests /usr/bin/python3 -m pytest -q tests/test_a2a_model.py
    step clock-controllers bash tests/clock_controller/run.sh
    step turnaround bash tests/turnaround/run.sh
    step reset-status bash tests/reset_status/run.sh build/reset_status
} &

# The flow stops at the legalized stitched placement. The checks of that database then run together, each
# told not to remake it, so that no two of them refresh the stage checksums at once.
order+=(flow checks reset-x early floorplan scan-data)
placed=(PLACED_STAGE=legal -o build/a2a_seq/legal.odb)
{
    step flow make legal THREADS="$threads"
    step checks make -j3 checks THREADS="$threads" "${placed[@]}" &
    step reset-x bash tests/reset_x/run.sh build/a2a_seq/synth/a2a_seq.v &
    step early make early "${placed[@]}" &
    step floorplan make floorplan-check "${placed[@]}" &
    step scan-data make scan-data-check "${placed[@]}" &
    wait
} &
wait

# logs in step order, then the results
passed=0
failed=0
for name in "${order[@]}"; do
    echo "== $name"
    cat "$results/$name.log" 2> /dev/null
done
for name in "${order[@]}"; do
    result=$(cat "$results/$name.result" 2> /dev/null || echo "FAIL $name (no result)")
    echo "$result"
    case "$result" in
        PASS*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
