#!/bin/bash
# Time one run's global-route estimate and extracted parasitics for one mode: correlation.sh RUN_BUILD MODE VIEW OUT [RC_FILE [ENDS]]
set -euo pipefail
run=$1 mode=$2 view=$3 out=$4
cd "$(dirname "$0")/.."

export BUILD_DIR=$run/a2a_seq PLATFORM_DIR=$FLOW_HOME/platforms/asap7 MODE=$mode VIEW=$view OUT=$out RC_FILE=${5:-} ENDS=${6:-}
export DATABASE=$run/a2a_seq/final/a2a_seq.odb SPEF_SS=$run/a2a_seq/final/a2a_seq_ss.spef SPEF_FF=$run/a2a_seq/final/a2a_seq_ff.spef
for name in SS_LIBS FF_LIBS MACRO_LIBS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT; do
    export $name="$(make --no-print-directory -s -f flow/config.mk -f <(printf 'show:\n\t@echo $(%s)\n' $name) show FLOW_HOME=$FLOW_HOME)"
done
mkdir -p "$out"

# The kit's ICG views time the clock arc only when ENA or SE is low, so with scan_en held high (shift) the
# gated registers go unclocked. Sign-off times them, so both views read run-time copies without that condition.
mkdir -p "$out/lib"
for corner in SS FF; do
    libs=
    for lib in $(eval echo \$${corner}_LIBS); do
        case $lib in
        *_SEQ_*)
            sed 's/when : "(ENA) + (!ENA \* SE)";//' "$lib" > "$out/lib/$(basename "$lib")"
            lib=$out/lib/$(basename "$lib")
            ;;
        esac
        libs="$libs $lib"
    done
    export ${corner}_LIBS="${libs# }"
done
if [ "$view" = estimate ]; then
    corners=all
else
    corners="ss ff"
fi
for corner in $corners; do
    export CORNER=$corner
    bash -c 'echo 1000 > /proc/self/oom_score_adj; exec openroad -exit -no_init -threads 4 -log "$OUT/$MODE.$VIEW.$CORNER.log" scripts/correlation.tcl' > /dev/null
done
