# ---------------------------------------------------------------------------
# floorplan_bad_grid.tcl : top plan off its grid and its aspect ratio
# ---------------------------------------------------------------------------
# Slice 2 moved east by 0.992 um is off the 1.728 um grid, its column step is
# no multiple of the landing pitch, and its north pins leave the fabric's.
set check_level     illite_ioc
set check_database  none
set expected_misses {plan:outline plan:grid plan:landing pins:slice_fabric}

set top_die_height 250.0
set block_origin(u_slice2) {236.0 0.0}
