# ---------------------------------------------------------------------------
# illite_ioc.b0.func.sdc : top-level constraints, functional mode, B0
# ---------------------------------------------------------------------------
source constraints/illite_ioc.func.sdc

# ---------------------------------------------------------------------------
# B0 margins
# ---------------------------------------------------------------------------
# Hold uncertainty and signal slew limit of the B0 stepping. They follow
# the A0 values and replace them, and setup stays as in A0.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
set_max_transition -clock_path 80 [all_clocks]
