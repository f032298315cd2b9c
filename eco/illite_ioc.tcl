# ---------------------------------------------------------------------------
# illite_ioc.tcl : B0 ECO of the top level
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Repair margins
# ---------------------------------------------------------------------------
set eco_slew_margin    10   ;# % under the 120 ps limit
set eco_cap_margin     10   ;# % under the Liberty limits
set eco_hold_margin    10   ;# ps beyond the B0 hold uncertainty
set eco_buffer_percent  5   ;# % of the cells, at most, added by hold repair
set eco_setup_tns     10   ;# % of the failing setup endpoints to recover

source eco/eco.tcl
