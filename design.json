{
  "top": "sod_top",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_select.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/stream_input.v",
    "rtl/frame_control.v",
    "rtl/mog_update.v",
    "rtl/persistence.v",
    "rtl/mixture_path.v",
    "rtl/line_write_queue.v",
    "rtl/line_buffer.v",
    "rtl/edge_compare.v",
    "rtl/class_output.v",
    "rtl/tile_stats.v",
    "rtl/skid_buffer.v",
    "rtl/stream_output.v",
    "rtl/ahb_slave.v",
    "rtl/settings_sync.v",
    "rtl/sod_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9615,
      "target_ns": 0.9615
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sod_tb",
    "files": [
      "tb/sod_tb_source.sv",
      "tb/sod_tb_sink.sv",
      "tb/sod_tb_ahb.sv",
      "tb/sod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=backpressure",
      "+test=bubbles",
      "+test=widths",
      "+test=commit",
      "+test=core_reset",
      "+test=hclk_reset",
      "+test=both_resets",
      "+test=random_start +verilator+rand+reset+2",
      "+test=framing",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sod_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_pixels_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Praktikum VHDL Dekrementer, sequentielle Schaltungen",
      "TU Wien Digital Design Laborskriptum"
    ]
  }
}
