#!/usr/bin/env bash
# Clock controller and hclk multiplexer netlists (ASAP7 LVT, Icarus): capture pulses, shift pulses and pulse widths at every mode switch and reset
# Usage: tests/clock_controller/run.sh [controller RTL] [seed] [clock_mux RTL]
set -eu -o pipefail
trap 'echo "CLOCK_CONTROLLER FAIL (script stopped at line $LINENO)"' ERR

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(realpath -m "${1:-$root/rtl/clock_controller.sv}")
seed=${2:-1}
mux_rtl=$(realpath -m "${3:-$root/rtl/clock_mux.sv}")
out=$root/build/clock_controller
mkdir -p "$out"
cd "$root"

[ -n "${FLOW_HOME:-}" ] || { echo "CLOCK_CONTROLLER FAIL (FLOW_HOME is not set)"; exit 1; }
platform=$FLOW_HOME/platforms/asap7
lib_dir=$platform/lib/NLDM

# Liberty for mapping: the SS LVT views, unpacked into the build area
liberty=""
for name in SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120; do
  zcat "$lib_dir/asap7sc7p5t_$name.lib.gz" > "$out/$name.lib"
  liberty="$liberty $out/$name.lib"
done
seq_lib=$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
liberty="$seq_lib$liberty"

read_libs=""
abc_libs=""
for lib in $liberty; do
  read_libs="$read_libs read_liberty -lib $lib;"
  abc_libs="$abc_libs -liberty $lib"
done

# One netlist per controller, since CAPTURE_SELECT differs, and one for the multiplexer
for side in a b mux; do
  case $side in
    a) source=$rtl; top=clock_controller; options="-G CAPTURE_SELECT=0"; name=clock_controller_a ;;
    b) source=$rtl; top=clock_controller; options="-G CAPTURE_SELECT=1"; name=clock_controller_b ;;
    mux) source=$mux_rtl; top=clock_mux; options=""; name=clock_mux ;;
  esac
  rm -f "$out/$name.v"
  yosys -q -l "$out/synth_$side.log" -p "
    $read_libs
    read_slang $source --top $top $options
    hierarchy -top $top
    synth -top $top -flatten
    dfflibmap -liberty $seq_lib -dont_use SDF* -dont_use ICG*
    abc $abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
    opt_clean
    hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
    check -assert -mapped
    rename $top $name
    tee -q -o $out/cells_$side.txt stat
    write_verilog -noattr $out/$name.v"
done

# Kit cell models, renamed from the RVT views to the LVT cell names
for group in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$platform/verilog/stdcell/asap7sc7p5t_$group.v" > "$out/$group.v"
done

rm -f "$out/sim" "$out/sim.log"
iverilog -g2012 -o "$out/sim" -s clock_controller_tb \
  tests/clock_controller/clock_controller_tb.sv \
  "$out/clock_controller_a.v" "$out/clock_controller_b.v" "$out/clock_mux.v" \
  "$out"/SEQ_RVT_TT_220101.v "$out"/SIMPLE_RVT_TT_201020.v "$out"/INVBUF_RVT_TT_201020.v \
  "$out"/AO_RVT_TT_201020.v "$out"/OA_RVT_TT_201020.v 2> "$out/iverilog.log" || { head -20 "$out/iverilog.log"; false; }

trap - ERR
vvp -n "$out/sim" +seed="$seed" > "$out/sim.log" 2>&1 || true
grep -v '^VCD\|\$finish called' "$out/sim.log" || true
if ! grep -q "^CLOCK_CONTROLLER PASS" "$out/sim.log"; then
  grep -q "^CLOCK_CONTROLLER FAIL" "$out/sim.log" || echo "CLOCK_CONTROLLER FAIL (simulation ended without a verdict)"
  exit 1
fi
