# ---------------------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints with resolved reference pins
# ---------------------------------------------------------------------------
# Sign-off resolves the port budgets' reference pins at each corner in a
# session of its own. The hand-off carries the slow corner's.
set ::env(CORNERS) ss
source flow/common.tcl

set mode $::env(SDC_MODE)
set out $build_dir/handoff
file mkdir $out

read_db $build_dir/final/final.odb

# The parasitics come ahead of the constraints, as in sign-off, because the
# port budgets pick their reference pins from the extracted clock arrival
read_spef $build_dir/final/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $out/$level.$mode.sdc
puts "handoff_sdc: $level $mode constraints in $out/$level.$mode.sdc"
