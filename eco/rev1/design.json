{
  "top": "lavenham_mcc",
  "files": [
    "build/lavenham_mcc_rev1/rtl/mcc_sync.v",
    "build/lavenham_mcc_rev1/rtl/mcc_reset_sync.v",
    "build/lavenham_mcc_rev1/rtl/mcc_clock_gate.v",
    "build/lavenham_mcc_rev1/rtl/mcc_sram_2p256x32.v",
    "build/lavenham_mcc_rev1/rtl/mcc_mult.v",
    "build/lavenham_mcc_rev1/rtl/mcc_sine_table.v",
    "build/lavenham_mcc_rev1/rtl/mcc_farrow.v",
    "build/lavenham_mcc_rev1/rtl/mcc_rotator.v",
    "build/lavenham_mcc_rev1/rtl/mcc_gain.v",
    "build/lavenham_mcc_rev1/rtl/mcc_summer.v",
    "build/lavenham_mcc_rev1/rtl/mcc_buffer_channel.v",
    "build/lavenham_mcc_rev1/rtl/mcc_slot_queue.v",
    "build/lavenham_mcc_rev1/rtl/mcc_ingress.v",
    "build/lavenham_mcc_rev1/rtl/mcc_mbist.v",
    "build/lavenham_mcc_rev1/rtl/mcc_axil_slave.v",
    "build/lavenham_mcc_rev1/rtl/mcc_regs.v",
    "build/lavenham_mcc_rev1/rtl/mcc_scheduler.v",
    "build/lavenham_mcc_rev1/rtl/mcc_context.v",
    "build/lavenham_mcc_rev1/rtl/mcc_rate_loop.v",
    "build/lavenham_mcc_rev1/rtl/lavenham_mcc.v"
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
      "build/lavenham_mcc_rev1/tb/lavenham_mcc_tb.sv"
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
      "+test=boundary",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_pkt",
      "+test=reset_axil",
      "+test=reset_all",
      "+test=mbist",
      "+test=axil",
      "+test=ring",
      "+test=step_one"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lavenham_mcc_rev1/model/mcc_model.py",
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
