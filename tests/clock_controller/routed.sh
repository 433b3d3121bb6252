#!/usr/bin/env bash
# Clock controllers and hclk multiplexer cut from the routed netlist, with OpenSTA's SDF at SS and FF (Icarus)
# Usage: tests/clock_controller/routed.sh BUILD_DIR [--seed N] [--stretch INSTANCE:PS ...]
set -eu -o pipefail
trap 'echo "CLOCK_CONTROLLER_ROUTED FAIL (script stopped at line $LINENO)"' ERR

root=$(cd "$(dirname "$0")/../.." && pwd)
[ $# -ge 1 ] || { echo "CLOCK_CONTROLLER_ROUTED FAIL (no build folder given)"; exit 1; }
build=$(realpath -m "$1")
shift
seed=1
stretch=()
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --stretch) stretch+=(--stretch "$2"); shift 2 ;;
    *) echo "CLOCK_CONTROLLER_ROUTED FAIL (unknown option $1)"; exit 1 ;;
  esac
done
out=$root/build/clock_controller/routed
mkdir -p "$out"
cd "$root"

final=$build/final/a2a_seq
for file in "$final.v" "$final.odb" "${final}_ss.spef" "${final}_ff.spef"; do
  [ -s "$file" ] || { echo "CLOCK_CONTROLLER_ROUTED FAIL (no $file)"; exit 1; }
done
for name in FLOW_HOME SS_LIBS FF_LIBS MACRO_LIBS; do
  [ -n "${!name:-}" ] || { echo "CLOCK_CONTROLLER_ROUTED FAIL ($name is not set; run through make)"; exit 1; }
done
echo "routed netlist $final.v, $(date -r "$final.v" '+%Y-%m-%d %H:%M'), md5 $(md5sum < "$final.v" | cut -c1-12)"

# SDF of the whole routed design at both corners
rm -f "$out"/a2a_seq_ss.sdf "$out"/a2a_seq_ff.sdf
ROUTED_STEM=$final SDF_DIR=$out openroad -exit -no_init -threads 4 -log "$out/write_sdf.log" \
  tests/clock_controller/write_sdf.tcl > /dev/null
grep -q '^\[ERROR' "$out/write_sdf.log" && { grep '^\[ERROR' "$out/write_sdf.log"; false; }
[ -s "$out/a2a_seq_ss.sdf" ] && [ -s "$out/a2a_seq_ff.sdf" ]

# Kit cell models, renamed to the LVT and SLVT cell names
# Their 10 ps precision would round every delay, so they get 1 fs. Icarus rejects ifnone on an edge-sensitive
# path, so those lines go; the conditional paths beside them cover every state.
models=()
for group in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  for flavor in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" -e 's#`timescale 1ns/10ps#`timescale 1ns/1fs#' \
      -e '/ifnone (\(neg\|pos\)edge/d' "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_$group.v" \
      > "$out/${group}_$flavor.v"
    models+=("$out/${group}_$flavor.v")
  done
done

misses=()
failures=()
for corner in ss ff; do
  # SS takes the larger of OpenSTA's two values for each arc, FF the smaller.
  pick=max
  [ $corner = ff ] && pick=min
  python3 tests/clock_controller/cut.py "$final.v" "$out/a2a_seq_$corner.sdf" --pick $pick --models "${models[@]}" \
    "${stretch[@]}" --verilog "$out/controllers_$corner.v" --out-sdf "$out/controllers_$corner.sdf"

  rm -f "$out/sim_$corner"
  iverilog -g2012 -gspecify -DROUTED -o "$out/sim_$corner" -s clock_controller_tb \
    tests/clock_controller/clock_controller_tb.sv tests/clock_controller/net_delay.v "$out/controllers_$corner.v" \
    "${models[@]}" 2> "$out/iverilog_$corner.log" || { head -20 "$out/iverilog_$corner.log"; false; }

  log=$out/sim_$corner.log
  vvp -n "$out/sim_$corner" +seed="$seed" +sdf="$out/controllers_$corner.sdf" > "$log" 2>&1 || true
  echo "-- $corner"
  grep -v '\$finish called' "$log" || true

  # Verdict of the corner
  # Pulses under half a period are the listed miss controller_pulse_width, and are named with their figures.
  # Every other error is counted apart, so that the miss never hides one.
  if grep -q 'SDF ERROR\|SDF WARNING' "$log"; then
    failures+=("$corner: the SDF was not taken whole")
    continue
  fi
  grep -q "^CLOCK_CONTROLLER PASS" "$log" && continue
  listed=${#misses[@]}
  while read -r line; do
    misses+=("$line")
  done < <(sed -n "s/^\([a-z_]*\): [0-9]* pulses shorter than half a period (\([0-9.]*\) ps), the shortest \([a-z]*\) \([0-9.]*\) ps, \([0-9.]*\) ps short.*/\1 \3 \4 ps at $corner, \5 ps under \2 ps/p" "$log")
  verdict=$(sed -n 's/^CLOCK_CONTROLLER FAIL (\(.*\))$/\1/p' "$log")
  if [[ $verdict =~ ^([0-9]+)\ errors(,\ ([0-9]+)\ of\ them\ short\ pulses)?$ ]]; then
    others=$((BASH_REMATCH[1] - ${BASH_REMATCH[3]:-0}))
    [ $others -eq 0 ] || failures+=("$corner: $others other errors")
    if [ "${BASH_REMATCH[3]:-0}" -gt 0 ] && [ ${#misses[@]} -eq "$listed" ]; then
      failures+=("$corner: short pulses without a readable figure")
    fi
  elif [ -n "$verdict" ]; then
    failures+=("$corner: $verdict")
  else
    failures+=("$corner: simulation ended without a verdict")
  fi
done

trap - ERR
if [ ${#misses[@]} -eq 0 ] && [ ${#failures[@]} -eq 0 ]; then
  echo "CLOCK_CONTROLLER_ROUTED PASS (ss, ff)"
  exit 0
fi
reasons=()
if [ ${#misses[@]} -gt 0 ]; then
  joined=$(printf '; %s' "${misses[@]}")
  reasons+=("controller_pulse_width: ${joined:2}")
fi
reasons+=("${failures[@]}")
joined=$(printf '; %s' "${reasons[@]}")
echo "CLOCK_CONTROLLER_ROUTED FAIL (${joined:2})"
exit 1
