#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps"
mkdir -p build/core

verilator $flags --top-module mcc_core_tb -Mdir build/core/core_tb \
    rtl/mcc_clock_gate.v rtl/mcc_scheduler.v rtl/mcc_context.v rtl/mcc_rate_loop.v tb/unit/mcc_core_tb.v \
    -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v > build/core/core_tb.log 2>&1
build/core/core_tb/Vmcc_core_tb

verilator $flags +define+FUNCTIONAL --top-module lavenham_mcc_smoke_tb -Mdir build/core/smoke_tb \
    -f rtl/files.f tb/unit/lavenham_mcc_smoke_tb.v \
    -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v > build/core/smoke_tb.log 2>&1
build/core/smoke_tb/Vlavenham_mcc_smoke_tb
