#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/packet
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
test -f "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" || { echo "missing SRAM model under \$PDK_ROOT" >&2; exit 1; }
mkdir -p $out
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module mcc_packet_tb -Mdir $out/obj \
    rtl/mcc_sync.v rtl/mcc_reset_sync.v rtl/mcc_clock_gate.v rtl/mcc_sram_2p256x32.v \
    rtl/mcc_buffer_channel.v rtl/mcc_slot_queue.v rtl/mcc_ingress.v rtl/mcc_mbist.v \
    tb/unit/sg13g2_slgcp_1_model.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/unit/mcc_packet_tb.v > $out/build.log 2>&1 \
    || { tail -20 $out/build.log >&2; exit 1; }
$out/obj/Vmcc_packet_tb "$@" > $out/run.log 2>&1 || true
cat $out/run.log
grep -q '^BENCH PASS$' $out/run.log && ! grep -q 'BENCH FAIL' $out/run.log
