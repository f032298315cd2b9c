# ---------------------------------------------------------------------------
# channels_tight.tcl : top channels held to 1 um
# ---------------------------------------------------------------------------
set case_level  illite_ioc
set case_check  channels
set case_target channels

set limit(channel) 1.0
