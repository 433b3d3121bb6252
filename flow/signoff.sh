#!/usr/bin/env bash
# Whole sign-off of the built design, then the project's own scripts; every step runs and the closing line counts them.
set -u
passed=0
failed=0
results=()
build=${BUILD_DIR:-build/a2a_seq}
final=$build/final/a2a_seq

step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        results+=("PASS $name ($((SECONDS - start)) s)")
    else
        failed=$((failed + 1))
        results+=("FAIL $name ($((SECONDS - start)) s)")
    fi
    echo "${results[-1]}"
}

step signoff signoff run signoff/a2a_seq.toml --record -j "${THREADS:-8}"
step clock-controllers bash tests/clock_controller/run.sh
step clock-controllers-routed bash tests/clock_controller/routed.sh "$build"
step reset-x bash tests/reset_x/run.sh "$build/synth/a2a_seq.v"
step scan bash tests/scan/run.sh "$final.v" "$build/reports/scan_chains.rpt"
step turnaround bash tests/turnaround/run.sh
step clock-targets python3 scripts/clock_targets.py --jobs 4
step cells openroad -python -exit -no_init scripts/check_cells.py "$final.odb"
step hold-buffers openroad -python -exit -no_init scripts/hold_classes.py "$final.odb" --max 3800
step floorplan openroad -python -exit -no_init scripts/check_floorplan.py "$build"
step scan-data openroad -python -exit -no_init scripts/check_scan_data.py "$final.odb" ${SS_LIBS:-} ${FF_LIBS:-}
step scan-en python3 scripts/check_scan_en.py --build "$build" --threads 4
step views python3 scripts/check_views.py --views "$build/views" --work "$build/check_views" --threads 4
step power-classes python3 scripts/power_classes.py --odb "$final.odb" --synth "$build/synth/a2a_seq.v" \
    --work "$build/power_classes" --threads 4

printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
