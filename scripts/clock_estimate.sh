#!/bin/bash
# Clock estimate against routing, branch by branch: clock_estimate.sh RUN_BUILD OUT
# (RUN_BUILD holds a2a_seq/cts_balanced.odb and a2a_seq/final/); prints the table that runs/closure_run.rst quotes.
set -euo pipefail
run=$1 out=$2
cd "$(dirname "$0")/.."
for name in SS_LIBS MACRO_LIBS CLOCK_RC_LAYER FREE_GATE; do
    export $name="$(make --no-print-directory -s -f flow/config.mk -f <(printf 'show:\n\t@echo $(%s)\n' $name) show FLOW_HOME=$FLOW_HOME)"
done
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 FREE_MASTER=${FREE_GATE%% *}
mkdir -p "$out"
DB=$run/a2a_seq/cts_balanced.odb SPEF= OUT=$out/estimate.txt \
    openroad -exit -no_init -threads 1 -log "$out/estimate.log" scripts/clock_estimate.tcl > /dev/null &
DB=$run/a2a_seq/final/a2a_seq.odb SPEF=$run/a2a_seq/final/a2a_seq_ss.spef OUT=$out/routed.txt \
    openroad -exit -no_init -threads 1 -log "$out/routed.log" scripts/clock_estimate.tcl > /dev/null &
status=0
for job in $(jobs -p); do
    wait "$job" || status=1
done
[ "$status" -eq 0 ] || { echo "clock_estimate: an OpenROAD session failed, see $out/*.log" >&2; exit 1; }
python3 - "$out" <<'PY'
import statistics, sys
sys.path.insert(0, "scripts")
from compare_arrivals import load
estimate = load(sys.argv[1] + "/estimate.txt")
routed = load(sys.argv[1] + "/routed.txt")
for clock in ("clk_core", "clk_net", "hclk"):
    rows = [(routed[g][1] - e[1], g, e[1], routed[g][1]) for g, e in estimate.items()
            if e[0] == clock and g in routed and e[1] > 0 and routed[g][1] > 0]
    if not rows:
        sys.exit(f"clock_estimate: no {clock} gates in both files")
    errors = sorted(row[0] for row in rows)
    print(f"{clock}: {len(rows)} gates, routed less estimate mean {statistics.mean(errors):.1f}, "
          f"p99 {errors[int(0.99 * len(errors))]:.1f}, worst {errors[-1]:.1f} ps; latest estimate "
          f"{max(r[2] for r in rows):.1f}, routed {max(r[3] for r in rows):.1f} ps")
    for row in sorted(rows, key=lambda r: -r[3])[:4]:
        print(f"    {row[1]} estimate {row[2]:.1f} routed {row[3]:.1f} ({row[0]:+.1f})")
PY
