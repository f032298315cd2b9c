# ---------------------------------------------------------------------------
# case.tcl : slice 0 reaches 3.12% on VDD, partition and top together
# ---------------------------------------------------------------------------
set case_level  illite_ioc
set case_check  ir_shares
set case_target ir_drop_VDD
