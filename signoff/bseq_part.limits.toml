# bseq_part: one quarter of the ion chain, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 136000                          # twice the planned 68,000: a ceiling, not a target

[limits]
ir_drop_pct = 0.6                       # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.6                      # Gray pointer buses, both directions

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.6779                      # 1.475 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["lane_clk"]
modes = ["func"]
period_ns = 1.6                         # 625 MHz recovered lane clock
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0                        # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["lane_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.048]

[[goal]]                                # outline fixed at RTL freeze: 278.10 x 44.28 um
figure = "die_area_um2"
max = 12314.3
