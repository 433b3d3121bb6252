#!/usr/bin/env bash
# Every step runs, whatever the one before gave, and the closing line counts them.
set -u
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s)"
    fi
}

threads=${THREADS:-8}
step signoff-bench signoff run signoff/a2a_seq.toml --only lock,design,bench,coverage,mutants -j "$threads"
step model-tests /usr/bin/python3 -m pytest -q tests/test_a2a_model.py
step lanes-8 bash tests/lanes/run.sh 8
step clock-controllers bash tests/clock_controller/run.sh
step turnaround bash tests/turnaround/run.sh
step flow make detail THREADS="$threads"
step checks make -j3 checks THREADS="$threads"
step reset-x bash tests/reset_x/run.sh build/a2a_seq/synth/a2a_seq.v
step early make early
step floorplan make floorplan-check

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
