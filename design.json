{
  "top": "toe",
  "files": [
    "rtl/toe_pkg.sv",
    "rtl/toe_sram_256x128.sv",
    "rtl/toe_sram_256x64.sv",
    "rtl/toe_clock_gate.sv",
    "rtl/toe_sync.sv",
    "rtl/toe_reset_sync.sv",
    "rtl/toe_cookie.sv",
    "rtl/toe_cookie_carry.sv",
    "rtl/toe_cookie_round.sv",
    "rtl/toe_ctrl.sv",
    "rtl/toe_extract.sv",
    "rtl/toe_extract_track.sv",
    "rtl/toe_ingress.sv",
    "rtl/toe_ingress_hash.sv",
    "rtl/toe_ingress_writer.sv",
    "rtl/toe_reasm.sv",
    "rtl/toe_reasm_allocator.sv",
    "rtl/toe_reasm_first.sv",
    "rtl/toe_reasm_holes.sv",
    "rtl/toe_reasm_queue.sv",
    "rtl/toe_reasm_store.sv",
    "rtl/toe_resp.sv",
    "rtl/toe_resp_queue.sv",
    "rtl/toe_table.sv",
    "rtl/toe_table_buffer.sv",
    "rtl/toe_table_update.sv",
    "rtl/toe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "sync": false
    }
  ],
  "bench": {
    "top": "toe_tb",
    "files": [
      "tb/toe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=handshake",
      "+test=reorder",
      "+test=checksum",
      "+test=prefix",
      "+test=aging",
      "+test=ahb",
      "+test=backpressure",
      "+test=resets",
      "+test=limits",
      "+test=workload +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/toe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segments_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}