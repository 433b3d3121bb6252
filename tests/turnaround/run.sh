#!/usr/bin/env bash
# Round turnaround from internal probes (Verilator)
# Usage: tests/turnaround/run.sh [--bound N] [--seed N] [--rtl DIR] [--build DIR]
set -u

bound=7
seed=1
rtl_dir=rtl
out=build/turnaround
while [ $# -gt 0 ]; do
  case "$1" in
    --bound) bound=${2:-}; shift 2 || shift ;;
    --seed) seed=${2:-}; shift 2 || shift ;;
    --rtl) rtl_dir=${2:-}; shift 2 || shift ;;
    --build) out=${2:-}; shift 2 || shift ;;
    *) echo "TURNAROUND FAIL (unknown option $1)"; exit 1 ;;
  esac
done
for number in "$bound" "$seed"; do
  case "$number" in
    ''|*[!0-9]*) echo "TURNAROUND FAIL ('$number' is not a number)"; exit 1 ;;
  esac
done

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$out" || { echo "TURNAROUND FAIL (cannot make $out)"; exit 1; }
out=$(cd "$out" && pwd)

command -v verilator > /dev/null || { echo "TURNAROUND FAIL (verilator not found)"; exit 1; }
[ -d "$rtl_dir" ] || { echo "TURNAROUND FAIL (no RTL folder $rtl_dir)"; exit 1; }

# RTL list from design.json, taken from another folder with --rtl
files=$(python3 -c "
import json, os, sys
files = json.load(open('design.json'))['files']
print(' '.join(os.path.join(sys.argv[1], os.path.relpath(f, 'rtl')) for f in files))
" "$rtl_dir") || { echo "TURNAROUND FAIL (design.json unreadable)"; exit 1; }
for file in $files; do
  [ -f "$file" ] || { echo "TURNAROUND FAIL (missing $file)"; exit 1; }
done

rm -rf "$out/obj"
if ! verilator --binary --timing --assert -Wno-fatal -j 2 --top-module turnaround_tb --timescale 1ns/1ps \
     --Mdir "$out/obj" tests/lanes/kit_cells.sv $files tb/fakeram_256x128.v tests/turnaround/turnaround_tb.sv \
     > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "TURNAROUND FAIL (Verilator build failed, $out/build.log)"
  exit 1
fi

log=$out/run.log
timeout 120 "$out/obj/Vturnaround_tb" +bound="$bound" +seed="$seed" > "$log" 2>&1
status=$?
grep -v '^- ' "$log"
verdict=$(grep -v '^- ' "$log" | grep '^TURNAROUND ' | tail -1)
if [ $status -ne 0 ] && [ -z "$verdict" ]; then
  echo "TURNAROUND FAIL (simulation ended with status $status, $log)"
  exit 1
fi
case "$verdict" in
  "TURNAROUND PASS "*)
    [ $status -eq 0 ] || { echo "TURNAROUND FAIL (simulation status $status)"; exit 1; }
    ! grep -q ' FAIL$\|^  miss:' "$log" || { echo "TURNAROUND FAIL (a case failed under a PASS verdict)"; exit 1; } ;;
  "") echo "TURNAROUND FAIL (no verdict in $log)"; exit 1 ;;
  *) exit 1 ;;
esac
