# ---------------------------------------------------------------------------
# floorplan_bad_plan.tcl : top plan with oversized die and thin top strip
# ---------------------------------------------------------------------------
# A 480 x 240 um die is over the area limit and leaves 16.9 um east of
# slice 3. Slice 1 is lifted off the south edge, and the fabric is lowered
# so that the top strip is 17.28 um and the north row 11.34 um.
set check_level     illite_ioc
set check_database  none
set expected_misses {plan:die_area plan:channels plan:columns plan:top_strip plan:fabric}

set top_die_width  480.0
set top_die_height 240.0
set block_origin(u_slice1) {119.232 2.16}
set block_origin(u_fabric) {3.456 151.2}
