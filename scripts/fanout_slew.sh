#!/bin/bash
# Worst load slew of every buffer- or inverter-driven signal net with 8 or more loads, by fanout, on a run's
# final database: extracted SPEF against the placement estimate, in func at SS and FF.
# fanout_slew.sh RUN_BUILD OUT (RUN_BUILD holds a2a_seq/final/); prints the table that runs/closure_run.rst quotes.
set -euo pipefail
run=$1 out=$2
cd "$(dirname "$0")/.."
for name in SS_LIBS FF_LIBS MACRO_LIBS; do
    export $name="$(make --no-print-directory -s -f flow/config.mk -f <(printf 'show:\n\t@echo $(%s)\n' $name) show FLOW_HOME=$FLOW_HOME)"
done
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 DB=$run/a2a_seq/final/a2a_seq.odb
mkdir -p "$out"
for corner in ss ff; do
    for para in spef placement; do
        CORNER=$corner PARA=$para SPEF=$run/a2a_seq/final/a2a_seq_$corner.spef OUT=$out/$corner-$para.txt \
            openroad -exit -no_init -threads 1 -log "$out/$corner-$para.log" scripts/fanout_slew.tcl > /dev/null &
    done
done
status=0
for job in $(jobs -p); do
    wait "$job" || status=1
done
[ "$status" -eq 0 ] || { echo "fanout_slew: an OpenROAD session failed, see $out/*.log" >&2; exit 1; }
python3 scripts/fanout_slew.py "$out"
