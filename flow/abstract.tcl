# ---------------------------------------------------------------------------
# abstract.tcl : LEF abstract and timing view of a partition
# ---------------------------------------------------------------------------
source flow/common.tcl

# The top is built on views of the partitions' clock tree stage, so that it
# can start while they route. The hand-off views come from the final
# database (VIEW_STAGE=final) into handoff/.
set stage cts
set out $build_dir/abstract
if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) eq "final"} {
  set stage final
  set out $build_dir/handoff
}
file mkdir $out
set database $build_dir/$stage/$stage.odb
read_db $database
prepare_design
puts "abstract: views of $level from $database"

# The partition SDCs leave clk without a driving cell here, which the timing
# model would otherwise add to every arc
set ::abstract_view 1
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$level.func.sdc
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

if {[file exists $build_dir/$stage/$stage.spef]} {
  read_spef $build_dir/$stage/$stage.spef
} else {
  estimate_parasitics -placement
}

# One corner a session, so that each view keeps its own clock-to-output
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "abstract: run with one corner in CORNERS"
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
