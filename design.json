{
  "top": "lavenham_mcc",
  "files": [
    "rtl/mcc_sync.v",
    "rtl/mcc_reset_sync.v",
    "rtl/mcc_clock_gate.v",
    "rtl/mcc_sram_2p256x32.v",
    "rtl/mcc_mult.v",
    "rtl/mcc_sine_table.v",
    "rtl/mcc_farrow.v",
    "rtl/mcc_rotator.v",
    "rtl/mcc_gain.v",
    "rtl/mcc_summer.v",
    "rtl/mcc_buffer_channel.v",
    "rtl/mcc_slot_queue.v",
    "rtl/mcc_ingress.v",
    "rtl/mcc_mbist.v",
    "rtl/mcc_axil_slave.v",
    "rtl/mcc_regs.v",
    "rtl/mcc_scheduler.v",
    "rtl/mcc_context.v",
    "rtl/mcc_rate_loop.v",
    "rtl/lavenham_mcc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "axil_clk",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    },
    {
      "port": "pkt_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pkt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lavenham_mcc_tb",
    "files": [
      "tb/lavenham_mcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=boundary +then=step_floor",
      "+test=malformed +then=state_read",
      "+test=reset_core",
      "+test=reset_pkt +then=counter_freeze",
      "+test=reset_axil",
      "+test=reset_all",
      "+test=mbist +then=mbist_enable",
      "+test=axil +then=flush",
      "+test=ring",
      "+test=step_one"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lavenham_mcc/setup.tcl",
    "sdc": [
      "constraints/lavenham_mcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_composite_cycles",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
