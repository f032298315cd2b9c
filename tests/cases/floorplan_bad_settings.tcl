# ---------------------------------------------------------------------------
# floorplan_bad_settings.tcl : slice settings that the floorplan check rejects
# ---------------------------------------------------------------------------
# A bank turned by 180 degrees has its pins on the wrong edge, M7 is the
# top's layer, and the slice is sized at 52%.
set check_level     ioc_slice
set check_database  none
set expected_misses {settings:macro_orient settings:signal_layers settings:utilization_target}

set macro_orient_east  R180
set signal_layers      {M2 M7}
set utilization_target 60.0
