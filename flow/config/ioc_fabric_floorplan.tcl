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
#                 layer  width  spacing pitch  offset
set grid_rails   {M1     0.018
                  M2     0.018}
set grid_straps {
                  M5     0.120  0.072   5.40   0.840
                  M6     0.288  0.096   5.40   1.053
}
set grid_connects  {M1 M2  M2 M5  M5 M6}
set grid_cut_pitch {}
set macro_connects {}
