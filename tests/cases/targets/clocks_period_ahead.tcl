# ---------------------------------------------------------------------------
# clocks_period_ahead.tcl : slice macros required a full period early
# ---------------------------------------------------------------------------
set case_level  ioc_slice
set case_check  clocks
set case_target macro_clock_offset_ss

set limit(macro_clock_offset) -1176.0
