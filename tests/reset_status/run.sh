#!/usr/bin/env bash
# The reset_status bench run with ideal synchronizers and with late ones, and one reset_sweep draw (Verilator).
# Usage: tests/reset_status/run.sh [output folder]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/reset_status}
mkdir -p "$out"
cd "$root"

# The late build swaps sync_bit for its late model and keeps every other file.
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
late_rtl=${rtl/rtl\/sync_bit.sv/tests\/reset_status\/sync_bit_slow.sv}
if [ "$late_rtl" = "$rtl" ]; then
  echo "rtl/sync_bit.sv is not in design.json"
  echo "0 passed, 1 failed"
  exit 1
fi

for build in ideal late; do
  files=$rtl
  [ "$build" = late ] && files=$late_rtl
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module a2a_seq_tb --timescale 1ns/1ps \
       --Mdir "$out/$build" tests/lanes/kit_cells.sv $files tb/fakeram_256x128.v tb/a2a_seq_tb.sv > "$out/$build.log" 2>&1; then
    tail -20 "$out/$build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Every synchronizer a cycle late, then all but one, so that the START
# toggle and the reset echo also resolve a cycle apart, and then a random
# draw per change in the control crossing alone.
runs=(
  "ideal seed=1"
  "ideal seed=2"
  "late seed=1 sync_slow=100"
  "late seed=2 sync_slow=100"
  "late seed=1 sync_slow=100 sync_ideal=u_start_sync"
  "late seed=1 sync_slow=100 sync_ideal=u_core_reset_echo"
  "late seed=1 sync_slow=100 sync_ideal=u_core_reset_sync"
)
for seed in 1 2 3 4 5 6; do
  runs+=("late seed=$seed sync_slow=50 sync_scope=u_control_cdc")
done

# The reset_sweep draw whose place in design.json went to reset_status,
# because sign-off takes at most twelve bench runs.
runs+=("ideal test=reset_sweep seed=2")

passed=0
failed=0
for run in "${runs[@]}"; do
  read -r build words <<< "$run"
  args=""
  [[ " $words" == *" test="* ]] || args="+test=reset_status"
  for word in $words; do args="$args +$word"; done
  log=$out/$(echo "$run" | tr ' =' '_-').log
  timeout 300 "$out/$build/Va2a_seq_tb" $args +period_ns=0.8889 > "$log" 2>&1
  result=$(grep -v '^- ' "$log" | tail -1)
  if [ "$result" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    note=$(grep -m 1 'START across' "$log")
    echo "pass  $run${note:+  ($note)}"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  ($log)"
    grep -m 5 "CHECK FAIL\|BENCH FAIL" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
