{
  "top": "altaya_wfd",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x16.sv",
    "rtl/rc_fifo_bank.sv",
    "rtl/rc_fifo.sv",
    "rtl/wobble_loop.sv",
    "rtl/adip_demod.sv",
    "rtl/adip_assembler.sv",
    "rtl/sync_search.sv",
    "rtl/flywheel.sv",
    "rtl/decoder_17pp.sv",
    "rtl/row_splitter.sv",
    "rtl/cluster_write.sv",
    "rtl/cluster_read.sv",
    "rtl/cluster_buffer.sv",
    "rtl/output_port.sv",
    "rtl/mbist.sv",
    "rtl/entry_counters.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/ring_crossing.sv",
    "rtl/wfd_core.sv",
    "rtl/altaya_wfd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "rc_clk",
      "period_ns": 15.151,
      "target_ns": 15.151
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "altaya_wfd_tb",
    "files": [
      "tb/altaya_wfd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=slow +core_period_ns=25.25",
      "+test=bist",
      "+test=reset +core_period_ns=25.25",
      "+test=coast",
      "+test=coast +core_period_ns=25.25",
      "+test=adip",
      "+test=seek",
      "+test=overflow",
      "+test=ring",
      "+test=break",
      "+test=faults"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
