# ---------------------------------------------------------------------------
# hold_margin.sdc : 400 ps hold uncertainty on the core clock
# ---------------------------------------------------------------------------
set_clock_uncertainty -hold 400 [get_clocks clk]
