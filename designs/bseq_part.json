{
  "top": "bseq_part",
  "files": [
    "rtl/bseq_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_deframer.sv",
    "rtl/elastic_buffer.sv",
    "rtl/part_input.sv",
    "rtl/channel.sv",
    "rtl/sample_out.sv",
    "rtl/bseq_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "lane_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "time_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bseq_tb",
    "files": [
      "rtl/bseq_pkg.sv",
      "rtl/sram_256x64.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_64x28.sv",
      "rtl/lane_deskew.sv",
      "rtl/packet_decode.sv",
      "rtl/csr.sv",
      "rtl/reply.sv",
      "rtl/sequencer.sv",
      "rtl/dispatch.sv",
      "rtl/envelope_fetch.sv",
      "rtl/bseq_top.sv",
      "sim/macros/fakeram_256x64.v",
      "sim/macros/fakeram_256x128.v",
      "sim/macros/fakeram7_64x28.v",
      "tb/bseq_tb_pkg.sv",
      "tb/lane_driver.sv",
      "tb/reply_sink.sv",
      "tb/dac_monitor.sv",
      "tb/bseq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": ["tests/cases/bursts"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bseq_part/setup.tcl",
    "sdc": [
      "constraints/bseq_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
