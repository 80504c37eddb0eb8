# ==========================================================================
# gated_clock.sed -- the spare flop on a leaf behind a clock gate
# ==========================================================================
s/^\(    - clkbuf_0_core_clk \)BUFx4_ASAP7_75t_R/\1ICGx1_ASAP7_75t_R/
s/( clkbuf_0_core_clk A )/( clkbuf_0_core_clk CLK )/
s/( clkbuf_0_core_clk Y )/( clkbuf_0_core_clk GCLK )/
