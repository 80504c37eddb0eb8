{
  "top": "bseq_part",
  "files": [
    "build/metal/bseq_part/src/rtl/bseq_pkg.sv",
    "build/metal/bseq_part/src/rtl/sync_cell.sv",
    "build/metal/bseq_part/src/rtl/reset_sync.sv",
    "build/metal/bseq_part/src/rtl/clock_gate.sv",
    "build/metal/bseq_part/src/rtl/lane_deframer.sv",
    "build/metal/bseq_part/src/rtl/elastic_buffer.sv",
    "build/metal/bseq_part/src/rtl/part_input.sv",
    "build/metal/bseq_part/src/rtl/channel.sv",
    "build/metal/bseq_part/src/rtl/sample_out.sv",
    "build/metal/bseq_part/src/rtl/bseq_part.sv"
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
      "build/metal/bseq_part/src/rtl/bseq_pkg.sv",
      "build/metal/bseq_part/src/rtl/sram_256x64.sv",
      "build/metal/bseq_part/src/rtl/sram_256x128.sv",
      "build/metal/bseq_part/src/rtl/sram_64x28.sv",
      "build/metal/bseq_part/src/rtl/lane_deskew.sv",
      "build/metal/bseq_part/src/rtl/packet_decode.sv",
      "build/metal/bseq_part/src/rtl/csr.sv",
      "build/metal/bseq_part/src/rtl/reply.sv",
      "build/metal/bseq_part/src/rtl/sequencer.sv",
      "build/metal/bseq_part/src/rtl/dispatch.sv",
      "build/metal/bseq_part/src/rtl/envelope_fetch.sv",
      "build/metal/bseq_part/src/rtl/bseq_top.sv",
      "build/metal/bseq_part/src/sim/macros/fakeram_256x64.v",
      "build/metal/bseq_part/src/sim/macros/fakeram_256x128.v",
      "build/metal/bseq_part/src/sim/macros/fakeram7_64x28.v",
      "build/metal/bseq_part/src/tb/bseq_tb_pkg.sv",
      "build/metal/bseq_part/src/tb/lane_driver.sv",
      "build/metal/bseq_part/src/tb/reply_sink.sv",
      "build/metal/bseq_part/src/tb/dac_monitor.sv",
      "build/metal/bseq_part/src/tb/bseq_tb.sv"
    ],
    "inc": [
      "build/metal/bseq_part/src/tb"
    ],
    "data": [
      "tests/cases/bursts"
    ],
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
