#!/bin/sh
set -e
cd "$(dirname "$0")/.."

root=${1:-.}
out=${EIGHT_CARRIERS_DIR:-build/eight_carriers}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL eight carriers: $*"
  exit 1
}

# SOURCES
# The testbench may not override the design's parameters, so the top is copied with its default
# set to eight, and the testbench gets its own carrier count from -G.
[ -f "$root/rtl/files.f" ] || fail "no file list $root/rtl/files.f"
mkdir -p "$out"
sed 's/^\( *parameter N_CARRIERS *= *\)6\b/\18/' "$root/rtl/lavenham_mcc.v" > "$out/lavenham_mcc.v"
grep -q '^ *parameter N_CARRIERS *= *8\b' "$out/lavenham_mcc.v" \
  || fail "no line 'parameter N_CARRIERS = 6' in $root/rtl/lavenham_mcc.v"
sources=""
for file in $(sed -e 's/#.*//' "$root/rtl/files.f"); do
  [ -f "$root/$file" ] || fail "no source $root/$file"
  case $file in
    */lavenham_mcc.v) sources="$sources $out/lavenham_mcc.v" ;;
    *) sources="$sources $root/$file" ;;
  esac
done

# BUILD AND RUN
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module lavenham_mcc_tb -GCARRIERS=8 -Mdir "$out/obj" \
    tb/unit/sg13g2_slgcp_1_model.v "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $sources tb/lavenham_mcc_tb.sv \
    > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "see $out/build.log"; }
"$out/obj/Vlavenham_mcc_tb" +test=eight_carriers +then=flush > "$out/run.log" 2>&1 || true
grep -v '^- ' "$out/run.log"
grep -q '^BENCH PASS$' "$out/run.log" && ! grep -q 'BENCH FAIL' "$out/run.log" || fail "see $out/run.log"
echo "PASS eight carriers on $root/rtl"
