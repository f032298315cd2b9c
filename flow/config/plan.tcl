# ---------------------------------------------------------------------------
# strip_plan.tcl : strip heights, partition sizes and pin plan
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Strip plan
# ---------------------------------------------------------------------------
# Heights in um. Each partition is as tall as its strip, and every strip spans
# the die less a side channel at the west and east ends.
set fabric_height    53.46
set top_strip_height 10.80
set slice_height     34.02
set channel_min       2.16
set side_channel      3.456

# Partition origins sit on a 1.728 um grid in x (the side channel is two steps)
# and a 2.16 um grid in y, the steps at which the rows and the M1 to M7 tracks
# of the partitions coincide with those of the top.
set origin_step_y 2.16

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

set strip_origin(slice3) 0.0
set strip_origin(slice2) [snap_up [expr {$slice_height + $channel_min}] $origin_step_y]
set strip_origin(slice1) [expr {2 * $strip_origin(slice2)}]
set strip_origin(slice0) [expr {3 * $strip_origin(slice2)}]
set strip_origin(fabric) [snap_up [expr {$strip_origin(slice0) + $slice_height + $top_strip_height}] $origin_step_y]

set top_die_height [expr {$strip_origin(fabric) + $fabric_height}]
set top_die_width  [expr {2 * $top_die_height}]
set strip_width    [expr {$top_die_width - 2 * $side_channel}]

set block_size(ioc_slice)  [list $strip_width $slice_height]
set block_size(ioc_fabric) [list $strip_width $fabric_height]

set block_origin(u_fabric) [list $side_channel $strip_origin(fabric)]
foreach index {0 1 2 3} {
  set block_origin(u_slice$index) [list $side_channel $strip_origin(slice$index)]
}

# ---------------------------------------------------------------------------
# Pin plan
# ---------------------------------------------------------------------------
# Column i of the north edge holds bit i of every 256-bit beat. The centre
# segment of 1656 M5 tracks holds the headers, and the 256 columns share the
# rest of the strip, less 1 um at each end.
set centre_tracks  1656
set column_tracks  [expr {int(($strip_width - 2.0 - $centre_tracks * 0.048) / 256 / 0.048)}]
set socket_pin_layer    M5
set dma_pin_layer       M7
set partition_pin_layer M5
set west_pin_layer      M4
set pin_length          0.40

# ---------------------------------------------------------------------------
# Top grid seen by the partitions
# ---------------------------------------------------------------------------
# The top's M7 straps land on every partition M6 strap, so a partition's supply
# pins lie where these straps cross its own.
set landing_pitch  17.28
set landing_offset  6.48
set landing_width   0.544
