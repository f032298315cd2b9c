# ---------------------------------------------------------------------------
# case.tcl : the top's VSS voltage file is missing
# ---------------------------------------------------------------------------
set case_level  illite_ioc
set case_check  ir_shares
set case_target ir_drop_VSS
set case_value  unmeasured
