# ---------------------------------------------------------------------------
# limits.tcl : limits of the targets that sign-off does not judge
# ---------------------------------------------------------------------------
# Every limit is an upper bound. A settings file may lower one, never raise it.

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set limit(utilization,ioc_slice)  52.0  ;# % of the core
set limit(utilization,ioc_fabric) 50.0  ;# % of the core
set limit(channel)                12.0  ;# um

# ---------------------------------------------------------------------------
# Cell mix
# ---------------------------------------------------------------------------
set limit(slvt_share)             28.0  ;# % of standard cells
set limit(hold_buffer_area)       10.0  ;# % of standard-cell area

# ---------------------------------------------------------------------------
# Clocking
# ---------------------------------------------------------------------------
# Macro clock arrival minus the mean arrival of its launching flops
set limit(macro_clock_offset)        0.0  ;# ps

# Most that a register-file path's slack may fall below zero, with the
# register files derated by the kit's corner spread
set limit(regfile_shortfall)         0.0  ;# ps

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# Partition drop plus the top's drop at the partition, for each rail
set limit(ir_drop)                 3.0  ;# % of the supply
