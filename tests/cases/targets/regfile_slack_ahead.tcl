# ---------------------------------------------------------------------------
# regfile_slack_ahead.tcl : register-file paths asked for a period of slack
# ---------------------------------------------------------------------------
set case_level  ioc_slice
set case_check  clocks
set case_target regfile_setup_ss

set limit(regfile_shortfall) -1176.0
