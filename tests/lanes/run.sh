#!/usr/bin/env bash
# Short runs of the top-level testbench (Verilator)
# Usage: tests/lanes/run.sh [run name ...], a run name being plusargs without the + ("test=random seed=4")
set -u

for run in "$@"; do
  case "$run" in
    *=*) ;;
    *)
      echo "'$run' is not a run name"
      echo "0 passed, 1 failed"
      exit 1
      ;;
  esac
done

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/bench
mkdir -p "$out"
cd "$root"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module a2a_seq_tb --timescale 1ns/1ps \
     --x-initial unique --x-assign unique --Mdir "$out/obj" tests/lanes/kit_cells.sv $rtl tb/fakeram_256x128.v tb/a2a_seq_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("test=workload" "test=random seed=4" "test=shapes" "test=large" "test=wrap seed=1" "test=errors" "test=turnaround" "test=early")
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  args=""
  for word in $run; do args="$args +$word"; done
  log=$out/$(echo "$run" | tr ' =' '_-').log
  timeout 120 "$out/obj/Va2a_seq_tb" $args +period_ns=0.8889 > "$log" 2>&1
  result=$(grep -v '^- ' "$log" | tail -1)
  if [ "$result" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "pass  $run"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  ($log)"
    grep -m 5 "CHECK FAIL\|BENCH FAIL" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
