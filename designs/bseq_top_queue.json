{
  "top": "bseq_top",
  "files": [
    "build/queue_eco/src/rtl/bseq_pkg.sv",
    "build/queue_eco/src/rtl/sync_cell.sv",
    "build/queue_eco/src/rtl/reset_sync.sv",
    "build/queue_eco/src/rtl/clock_gate.sv",
    "build/queue_eco/src/rtl/lane_deframer.sv",
    "build/queue_eco/src/rtl/elastic_buffer.sv",
    "build/queue_eco/src/rtl/part_input.sv",
    "build/queue_eco/src/rtl/channel.sv",
    "build/queue_eco/src/rtl/sample_out.sv",
    "build/queue_eco/src/rtl/bseq_part.sv",
    "build/queue_eco/src/rtl/sram_256x64.sv",
    "build/queue_eco/src/rtl/sram_256x128.sv",
    "build/queue_eco/src/rtl/sram_64x28.sv",
    "build/queue_eco/src/rtl/lane_deskew.sv",
    "build/queue_eco/src/rtl/packet_decode.sv",
    "build/queue_eco/src/rtl/csr.sv",
    "build/queue_eco/src/rtl/reply.sv",
    "build/queue_eco/src/rtl/sequencer.sv",
    "build/queue_eco/src/rtl/dispatch.sv",
    "build/queue_eco/src/rtl/envelope_fetch.sv",
    "build/queue_eco/src/rtl/bseq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "lane_clk0",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "lane_clk1",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "lane_clk2",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "lane_clk3",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bseq_tb",
    "files": [
      "build/queue_eco/src/tb/bseq_tb_pkg.sv",
      "build/queue_eco/src/tb/lane_driver.sv",
      "build/queue_eco/src/tb/reply_sink.sv",
      "build/queue_eco/src/tb/dac_monitor.sv",
      "build/queue_eco/src/tb/bseq_tb.sv"
    ],
    "inc": [
      "build/queue_eco/src/tb"
    ],
    "data": [
      "tests/cases/bursts"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gates",
      "+test=frames",
      "+test=pages",
      "+test=reply",
      "+test=lanes",
      "+test=skew",
      "+test=reset_lane",
      "+test=reset_core",
      "+test=reset_all",
      "+test=reset_transfer",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bseq_model.py",
  "macros": [
    "bseq_part",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bseq_top/setup.tcl",
    "sdc": [
      "constraints/bseq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
