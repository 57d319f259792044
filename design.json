{
  "top": "waterbuck_mcp",
  "files": [
    "rtl/waterbuck_pkg.sv",
    "rtl/subpel_filters.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/ahb_regs.sv",
    "rtl/settings_cdc.sv",
    "rtl/status_cdc.sv",
    "rtl/reg_block.sv",
    "rtl/fifo.sv",
    "rtl/cmd_queue.sv",
    "rtl/ref_inbuf.sv",
    "rtl/ref_buffer.sv",
    "rtl/position.sv",
    "rtl/pipe_ctrl.sv",
    "rtl/tap_sum.sv",
    "rtl/hfilter_lane.sv",
    "rtl/vwindow.sv",
    "rtl/vfilter_lane.sv",
    "rtl/pair_align.sv",
    "rtl/mask_inbuf.sv",
    "rtl/mask_buffer.sv",
    "rtl/chroma_mask.sv",
    "rtl/blend.sv",
    "rtl/hfilter_stream_lane.sv",
    "rtl/vwindow_stream.sv",
    "rtl/mask_stream.sv",
    "rtl/chroma_mask_stream.sv",
    "rtl/beat_pack.sv",
    "rtl/pred_out.sv",
    "rtl/waterbuck_mcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "waterbuck_mcp_tb",
    "files": [
      "tb/waterbuck_mcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vstep2",
      "+test=modes8",
      "+test=modes10",
      "+test=block64",
      "+test=chroma",
      "+test=stalls",
      "+test=masks",
      "+test=limits",
      "+test=resets",
      "+test=ahb",
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/waterbuck_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
