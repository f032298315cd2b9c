# ---------------------------------------------------------------------------
# utilization_tight.tcl : slice held to a 40% utilization limit
# ---------------------------------------------------------------------------
set case_level  ioc_slice
set case_check  utilization
set case_target utilization

set limit(utilization,ioc_slice) 40.0
