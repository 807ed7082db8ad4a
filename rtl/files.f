rtl/mcc_sync.v
rtl/mcc_reset_sync.v
rtl/mcc_clock_gate.v
rtl/mcc_sram_2p256x32.v
rtl/mcc_mult.v
rtl/mcc_sine_table.v
rtl/mcc_farrow.v
rtl/mcc_rotator.v
rtl/mcc_gain.v
rtl/mcc_summer.v
rtl/mcc_buffer_channel.v
rtl/mcc_slot_queue.v
rtl/mcc_ingress.v
rtl/mcc_mbist.v
rtl/mcc_axil_slave.v
rtl/mcc_regs.v
rtl/mcc_scheduler.v
rtl/mcc_context.v
rtl/mcc_rate_loop.v
rtl/lavenham_mcc.v
