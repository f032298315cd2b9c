# ---------------------------------------------------------------------------
# illite_ioc_floorplan.tcl : top level floorplan settings
# ---------------------------------------------------------------------------
source flow/config/plan.tcl

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The core spans the die: the slices stand on the south edge, and the top's
# rows fill the top strip and the north row alone.
set die_area  [list 0 0 $top_die_width $top_die_height]
set core_area $die_area
set utilization_target {}

# ---------------------------------------------------------------------------
# Hard blocks
# ---------------------------------------------------------------------------
# Channels keep the rows off the partitions, so they need no halo of their own.
set block_instances {u_fabric u_slice0 u_slice1 u_slice2 u_slice3}
set block_orient    R0
set channel_limit   12.0

# Rows only in the top strip and the north row. The channels between the
# slice columns carry wires alone.
set row_bands [list $top_strip_band $north_row_band]

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
set row_min_width 14.0

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set signal_layers {M2 M7}
set clock_layers  {M4 M7}
set supply_layers {M1 M9}
set guard_layer   M8

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# Offsets are from the die origin. M7 lands on the partitions' M6 straps at
# the landing pitch. The rails of the top's rows reach M7 through M3 straps
# and M6 straps, three pairs across the top strip and one in the north row,
# which pdngen keeps to the rows. Stacked vias from the rails to every M7
# strap put a pad at every rail on M4 and M6 and closed 42% of the strip's M4
# tracks and 56% of its M6 tracks to the line bus (R77); these straps close 8%
# and 9%.
set grid_rails {M1 0.018 M2 0.018}
set landing_spacing [expr {$landing_pitch / 2 - $landing_width}]
set rail_strap_pitch [expr {$landing_pitch / 2}]

#                     layer  width           spacing           pitch              offset
set grid_straps [list M3     0.090           0.072             $rail_strap_pitch  [expr {$landing_offset + 1.728}] \
                      M6     0.288           0.096             9.650              136.800 \
                      M7     $landing_width  $landing_spacing  $landing_pitch     $landing_offset \
                      M8     1.600           7.040             17.28              4.32 \
                      M9     1.600           7.040             34.56              6.48]
set grid_connects  {M1 M2  M2 M3  M3 M6  M6 M7  M7 M8  M8 M9}
set macro_connects {M6 M7}

# Cut pitches that keep the V6 and V8 arrays legal on the wide straps: pdngen's
# own V6 array stands 34 nm apart where the rules want 45 (V6 spacing)
set grid_cut_pitch {M6-M7 {0.34 0.08} M8-M9 0.114}

# Bumps on M9: every other strap pair in x, rows 43.2 um apart in y
set bump_pitch_x 69.12
set bump_pitch_y 43.20
