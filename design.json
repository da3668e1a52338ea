{
  "top": "frw_top",
  "files": [
    "rtl/frw_sram_256x128.sv",
    "rtl/frw_sram_256x32.sv",
    "rtl/frw_clock_gate.sv",
    "rtl/frw_word_map.sv",
    "rtl/frw_bank.sv",
    "rtl/frw_merge.sv",
    "rtl/frw_gather.sv",
    "rtl/frw_ingress.sv",
    "rtl/frw_seam_tx.sv",
    "rtl/frw_seam_rx.sv",
    "rtl/frw_scoreboard.sv",
    "rtl/frw_reader.sv",
    "rtl/frw_slice.sv",
    "rtl/frw_config.sv",
    "rtl/frw_sequencer.sv",
    "rtl/frw_spine.sv",
    "rtl/frw_output.sv",
    "rtl/frw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "frw_tb",
    "files": [
      "tb/frw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=reset",
      "+test=directed_a",
      "+test=directed_b",
      "+test=directed_c",
      "+test=directed_d",
      "+test=seams",
      "+test=seam_orders",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/frw_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "frw_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/frw_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}