{
  "top": "bseq_top",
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
    "rtl/bseq_part.sv",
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
    "rtl/bseq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.6779, "target_ns": 0.6779},
    {"port": "lane_clk0", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "lane_clk1", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "lane_clk2", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "lane_clk3", "period_ns": 1.6, "target_ns": 1.6}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n0", "active": "low", "sync": false},
    {"port": "lane_rst_n1", "active": "low", "sync": false},
    {"port": "lane_rst_n2", "active": "low", "sync": false},
    {"port": "lane_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bseq_tb",
    "files": ["tb/bseq_tb_pkg.sv", "tb/lane_driver.sv", "tb/reply_sink.sv",
              "tb/dac_monitor.sv", "tb/bseq_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/bursts"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=gates", "+test=frames", "+test=pages",
                 "+test=reply", "+test=lanes", "+test=skew", "+test=reset_lane",
                 "+test=reset_core", "+test=reset_all", "+test=reset_transfer",
                 "+test=limits"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bseq_model.py",
  "macros": ["bseq_part", "fakeram_256x64", "fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/bseq_top/setup.tcl", "sdc": ["constraints/bseq_top.func.sdc"]},
  "goal": {"figure": "bench_records_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
