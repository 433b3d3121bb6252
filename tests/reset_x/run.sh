#!/usr/bin/env bash
# Four-state reset of the synthesized netlist (Icarus, kit cell models): no control output unknown after minimum-length resets from an all-unknown start
# Usage: tests/reset_x/run.sh [netlist] [seed]
set -eu -o pipefail
trap 'echo "RESET_X FAIL (script stopped at line $LINENO)"' ERR

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "${1:-$root/build/a2a_seq/synth/a2a_seq.v}")
seed=${2:-1}
out=$root/build/reset_x
mkdir -p "$out"
cd "$root"

[ -n "${FLOW_HOME:-}" ] || { echo "RESET_X FAIL (FLOW_HOME is not set)"; exit 1; }
[ -s "$netlist" ] || { echo "RESET_X FAIL (no netlist at $netlist; run make synth)"; exit 1; }
echo "netlist $netlist, $(date -r "$netlist" '+%Y-%m-%d %H:%M'), md5 $(md5sum < "$netlist" | cut -c1-12)"

# Kit cell models, renamed from the RVT views to the LVT and SLVT cell names
models=""
for group in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  for flavor in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_$group.v" > "$out/${group}_$flavor.v"
    models="$models $out/${group}_$flavor.v"
  done
done

rm -f "$out/sim"
iverilog -g2012 -o "$out/sim" -s reset_x_tb tests/reset_x/reset_x_tb.sv "$netlist" tb/fakeram_256x128.v $models \
  2> "$out/iverilog.log" || { head -20 "$out/iverilog.log"; false; }

trap - ERR
status=0
for scenario in 0 1 2; do
  log=$out/sim_$scenario.log
  vvp -n "$out/sim" +scenario=$scenario +seed="$seed" > "$log" 2>&1 || true
  grep -v '\$finish called' "$log" || true
  if ! grep -q "^RESET_X PASS" "$log"; then
    grep -q "^RESET_X FAIL" "$log" || echo "RESET_X FAIL (scenario $scenario ended without a verdict)"
    status=1
  fi
done
if [ $status -eq 0 ]; then echo "RESET_X PASS (3 scenarios)"; else echo "RESET_X FAIL"; fi
exit $status
