#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The RTL is read from rtl/files.f under root, so a patched copy elsewhere can stand in for it.
root=${1:-.}
out=${FOUR_STATE_DIR:-build/scripts/four_state}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL four-state: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$root/rtl/files.f" ] || fail "no file list $root/rtl/files.f"
sources=()
while read -r file; do
  [ -f "$root/$file" ] || fail "no source $root/$file"
  sources+=("$root/$file")
done < <(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$root/rtl/files.f")
[ "${#sources[@]}" -gt 0 ] || fail "$root/rtl/files.f lists no sources"
mkdir -p "$out"

# BUILD AND RUN
# The kit's models give the clock gate and the macros, whose FUNCTIONAL view has no timing checks.
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" tb/four_state/four_state_tb.v \
    "${sources[@]}" $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/build.log" | tail -n 20
  fail "iverilog could not build the bench, see $out/build.log"
fi
status=0
timeout 600 vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1 || status=$?
grep -v "\$finish called" "$out/sim.log" | tail -n 25
[ "$status" -eq 0 ] || fail "vvp stopped with status $status, see $out/sim.log"
grep -q "^FAIL" "$out/sim.log" && fail "see $out/sim.log"
grep -q "^PASS" "$out/sim.log" || fail "the bench gave no result, see $out/sim.log"
echo "PASS four-state on $root/rtl"
