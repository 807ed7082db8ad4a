#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/lavenham_mcc/6_final.v}
out=${SCAN_SHIFT_DIR:-build/scripts/scan_shift}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
for model in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  [ -f "$model" ] || fail "no kit model $model"
done
mkdir -p "$out"

# CHAIN TRACE
status=0
python3 scripts/scan_trace.py "$netlist" --plusargs "$out/lengths.args" > "$out/trace.log" 2>&1 || status=$?
cat "$out/trace.log"
[ "$status" -eq 0 ] || fail "the chains of $netlist do not trace"

# SIMULATION NETLIST
# Each scan flop becomes the bench's wrapper, which adds a clock-to-output delay to the kit's zero-delay model.
sed -E 's/^( *)sg13g2_sdfrbpq_([12]) /\1scan_delay_sdfrbpq_\2 /' "$netlist" > "$out/netlist.v"
unwrapped=$(grep -oE '^ *sg13g2_(s?df|dl[hl])[a-z0-9_]* ' "$out/netlist.v" | sort -u | tr -s ' \n' ' ' || true)
[ -z "$unwrapped" ] || fail "sequential cells without a delay wrapper: $unwrapped"

# BUILD AND RUN
if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out/scan_shift.vvp" \
    tb/scan/scan_shift_tb.v tb/scan/scan_flop_delay.v "$out/netlist.v" \
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/build.log" | tail -n 20
  fail "iverilog could not build the bench, see $out/build.log"
fi
status=0
timeout 1800 vvp -n "$out/scan_shift.vvp" $(cat "$out/lengths.args") > "$out/sim.log" 2>&1 || status=$?
grep -E "^(chain|PASS|FAIL)" "$out/sim.log" || true
[ "$status" -eq 0 ] || fail "vvp stopped with status $status, see $out/sim.log"
grep -q "^FAIL" "$out/sim.log" && fail "see $out/sim.log"
grep -q "^PASS" "$out/sim.log" || fail "the bench gave no result, see $out/sim.log"
echo "PASS scan shift on $netlist"
