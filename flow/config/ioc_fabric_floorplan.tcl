# ---------------------------------------------------------------------------
# ioc_fabric_floorplan.tcl : fabric partition floorplan settings
# ---------------------------------------------------------------------------

source flow/config/plan.tcl

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
lassign $block_size(ioc_fabric) block_width block_height
set die_area  [list 0 0 $block_width $block_height]
set core_area [list 0.540 0.540 [expr {$block_width - 0.540}] [expr {$block_height - 0.540}]]
set utilization_target 50.0

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
set row_min_width 14.0

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set signal_layers {M2 M6}
set clock_layers  {M4 M6}
set supply_layers {M1 M6}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# Offsets are from the die origin, in x for vertical straps and y for
# horizontal ones. The supply pins are added at the top's landing points.
#
# The crossbars cross the fabric east to west on M2, M4 and M6, most densely
# across x = 240 to 280 um (R61, R72). Outside the crossing band the rails
# reach the M6 straps through M5 straps, whose stacked vias put an M4 pad on
# every rail under each strap pair and close a third of the M4 tracks to a
# crossing wire (33.3% across x = 240 to 280 um). Inside the band the rails
# reach the M6 straps through M3 straps, so that stacked vias stand only where
# an M3 strap crosses an M6 strap: 13.1% of M4 closed there. M3 straps every
# 6.432 um over the whole fabric closed 7.5%, but with M6 every 9.65 um their
# few via stacks carried the current at four times the old grid's mean static
# drop and 2.4 times its worst (R81, the flow's own analysis on one
# placement); with the band the drop matches the old grid's (worst 29.1 mV
# against 29.2 mV). M3 pairs of 0.162 um every 6.444 um cover 5.9% of the
# band's rows, which flops, with D, SI and SE on M2, may not lie under; every
# 2.7 um over the whole fabric they covered 9.3% and the route did worse
# (R70).
#
# A strap entry whose pitch exceeds the core gives a single pair, so the M5
# and M3 straps are listed pair by pair.
set crossing_band {212.0 308.0}
set grid_rails   {M1     0.018
                  M2     0.018}
set grid_straps {}
for {set x 0.840} {$x + 0.312 < $block_width - 0.540} {set x [expr {$x + 5.40}]} {
  if {$x + 0.312 < [lindex $crossing_band 0] || $x > [lindex $crossing_band 1]} {
    #                layer  width  spacing  pitch         offset
    lappend grid_straps M5  0.120  0.072    $block_width  [format %.3f $x]
  }
}
# Each M3 strap is centred on an M3 track (0.009 um plus 36 nm steps), VSS
# six tracks east of VDD, the pairs 179 tracks apart
set first [expr {0.009 + 0.036 * round(([lindex $crossing_band 0] + 1.0 - 0.009) / 0.036)}]
for {set centre $first} {$centre + 0.297 < [lindex $crossing_band 1] - 1.0} {set centre [expr {$centre + 6.444}]} {
  lappend grid_straps   M3  0.162  0.054    $block_width  [format %.3f [expr {$centre - 0.081}]]
}
lappend grid_straps     M6  0.288  0.096    5.40          1.053
set grid_connects  {M1 M2  M2 M5  M5 M6  M2 M3  M3 M6}
set grid_cut_pitch {}
set macro_connects {}
