# ---------------------------------------------------------------------------
# slvt_tight.tcl : slice held to 1% SLVT cells
# ---------------------------------------------------------------------------
set case_level  ioc_slice
set case_check  slvt
set case_target slvt_share

set limit(slvt_share) 1.0
