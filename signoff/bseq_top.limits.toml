# bseq_top: the die, with its own logic and all SRAMs in the middle band
kind = "block"
kit = "asap7"
cells = 64000                           # twice the top's own planned 32,000: a ceiling, not a target

[limits]
ir_drop_pct = 2.4                       # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]                        # SRAM power for the IR analysis
fakeram_256x64 = 5.0
fakeram_256x128 = 9.0
fakeram7_64x28 = 2.0

[timing]
max_delay_ns = 0.6                      # Gray pointer buses; asynchronous inputs no looser

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.6779                      # 1.475 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
modes = ["func"]
period_ns = 1.6                         # 625 MHz recovered lane clocks
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0                        # scan shift at 100 MHz on all five roots
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.048]

[[timing.port]]                         # lane words, timed against the lane clock at its pin
name = ["lane_data0*", "lane_data1*", "lane_data2*", "lane_data3*"]
modes = ["func", "shift"]
input_ns = [0.24, 1.04]
against = "pin"

[[timing.port]]                         # DAC samples
name = ["dac_sample0*", "dac_sample1*", "dac_sample2*", "dac_sample3*"]
modes = ["func", "shift"]
output_ns = [0.30, 0.30]

[[timing.port]]                         # SYSREF-style sync
name = ["sysref"]
modes = ["func", "shift"]
input_ns = [0.27, 0.27]

[[timing.port]]                         # reply port to the host transmitter
name = ["reply_ready"]
modes = ["func", "shift"]
input_ns = [0.34, 0.34]

[[timing.port]]
name = ["reply_data*", "reply_valid"]
modes = ["func", "shift"]
output_ns = [0.34, 0.34]

[[timing.port]]                         # scan chains at 100 MHz
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]                         # drivers and loads at every port
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]                                # one gate record per core cycle, sustained
figure = "bench_records_per_cycle"
min = 1.0

[[goal]]                                # gate start to first sample at the DAC pins
figure = "bench_start_latency_max"
max = 22

[[goal]]                                # the same latency on every channel
figure = "start_latency_spread"
value = "bench_start_latency_max - bench_start_latency_min"
max = 0

[[goal]]                                # outline fixed at RTL freeze: 303.48 um square
figure = "die_area_um2"
max = 92100.2
