# ---------------------------------------------------------------------------
# plan.tcl : floorplan revision 2, partition sizes and pin plan
# ---------------------------------------------------------------------------
# From north to south: a row of port buffers, the fabric, the top strip and
# four slice columns side by side (slice 0 west), flush with the south edge.
# Specification, section "Floorplan".
set plan_revision 2

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# Partition origins sit on a 1.728 um grid in x and a 2.16 um grid in y, the
# steps at which the sites, the rows and the M1 to M7 tracks of the partitions
# coincide with those of the top.
set origin_step_x 1.728
set origin_step_y 2.16

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# A length rounded to the database's 1 nm
proc nm {value} {
  expr {round($value * 1000) / 1000.0}
}

# ---------------------------------------------------------------------------
# Sizes in um
# ---------------------------------------------------------------------------
# Slice: 7,637 um2 of cells, taps and macros at the 52% target need a core of
# 14,690 um2; 65 x 1.728 by 62 x 2.16 gives 111.24 x 132.84 um of core.
set slice_width      112.32
set slice_height     133.92
# Channels between the slice columns, and at the die's west and east ends.
# The end channels are wider than the column channels: they take the width
# that the fabric's height needs (FP-2: 71.82 um of core for the crossbar's
# horizontal cut), since the die is twice as wide as it is tall and the
# slices keep their size. The west channel keeps the slice origins on the
# x grid.
set column_channel     3.456
set west_channel       5.184
set east_channel       6.048
# Row of port buffers along the north edge
set north_row_height   2.70
# Top strip between the slices and the fabric (line bus, FP-1: at least 24 um)
set top_strip_height  25.92

set top_die_width  [nm [expr {4 * $slice_width + 3 * $column_channel + $west_channel + $east_channel}]]
set top_die_height [nm [expr {$top_die_width / 2}]]

# The fabric spans the four slice columns and the channels between them, from
# the top strip to the north row, so that its north pins lie under the row of
# port buffers
set fabric_origin_y [nm [expr {$slice_height + $top_strip_height}]]
set fabric_width    [nm [expr {4 * $slice_width + 3 * $column_channel}]]
set fabric_height   [nm [expr {$top_die_height - $north_row_height - $fabric_origin_y}]]

# The crossbar's middle in x of the top: the centre of the pin plan
set crossbar_middle [nm [expr {$west_channel + $fabric_width / 2}]]

set block_size(ioc_slice)  [list $slice_width $slice_height]
set block_size(ioc_fabric) [list $fabric_width $fabric_height]

set block_origin(u_fabric) [list $west_channel $fabric_origin_y]
foreach index {0 1 2 3} {
  set block_origin(u_slice$index) \
    [list [nm [expr {$west_channel + $index * ($slice_width + $column_channel)}]] 0.0]
}

# Regions of the top's own rows, bottom and top in y: the top strip and the
# north row. Each stands one row clear of the partitions' edges (DPL-0011).
set top_strip_band [list [nm [expr {$slice_height + 0.27}]] [nm [expr {$fabric_origin_y - 0.27}]]]
set north_row_band [list [nm [expr {$fabric_origin_y + $fabric_height + 0.27}]] $top_die_height]

# ---------------------------------------------------------------------------
# Pin plan
# ---------------------------------------------------------------------------
# Column i of the top's north edge holds bit i of every 256-bit beat. The centre
# segment of 1656 M5 tracks holds the socket headers, and the 256 columns share
# the rest of the fabric's width, less 1 um at each end.
set centre_tracks  1656
set column_tracks  [expr {int(($fabric_width - 2.0 - $centre_tracks * 0.048) / 256 / 0.048)}]
# A slice's north edge: a centre segment for its headers and 256 columns,
# forward and write data on M5, line data and byte enables on M3
set slice_centre_tracks 340
set slice_column_tracks [expr {int(($slice_width - 2.0 - $slice_centre_tracks * 0.048) / 256 / 0.048)}]
set socket_pin_layer    M5
set dma_pin_layer       M7
set partition_pin_layer M5
set line_pin_layer      M3
set side_pin_layer      M4
set pin_length          0.40

# ---------------------------------------------------------------------------
# Top grid seen by the partitions
# ---------------------------------------------------------------------------
# The top's vertical M7 straps cross every partition M6 strap, so a partition's
# supply pins lie where they cross its own. The pitch divides the step from
# one slice column to the next (115.776 um = 9 x 12.864 um), so the four slice
# instances see the same landing points; stacks then lie 12.9 um apart.
# The first strap lies 2.976 um inside slice 0's west edge, as in every
# slice column.
set landing_pitch  12.864
set landing_offset  8.160
set landing_width   0.544
