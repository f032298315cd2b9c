# ---------------------------------------------------------------------------
# grt.tcl : global route, repair on routed parasitics
# ---------------------------------------------------------------------------
source flow/common.tcl
source flow/reports.tcl
source flow/port_chains.tcl
read_db $build_dir/cts/cts.odb
prepare_design

set out $build_dir/grt
file mkdir $out

set ::clock_tree_built 1
read_flow_sdc
apply_regfile_spread
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The kit's own reduction of a quarter on every layer
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set first [string index [lindex $signal_layers 0] 1]
set last  [string index [lindex $signal_layers 1] 1]
set routing_layers {}
for {set index $first} {$index <= $last} {incr index} {
  lappend routing_layers M$index
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# No top wire crosses a slice: M7 is blocked over each slice column, and the
# top's M7 carries signals over the fabric and in its own strips only
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ioc_slice"} {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M7] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Over the fabric the top routes on M7 alone. The global router counts
# a third of the M7 tracks there unless the layer above is in its range, so
# that layer joins it without capacity.
if {[info exists guard_layer]} {
  set_routing_layers -signal [lindex $signal_layers 0]-$guard_layer -clock [lindex $clock_layers 0]-$guard_layer
  set_global_routing_layer_adjustment $guard_layer 1.0
}
foreach {layer adjustment} $route_adjustments {
  if {[lsearch -exact $routing_layers $layer] >= 0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# Overflow left after these passes goes to the detailed router, which has the
# real tracks; the report keeps where it was
global_route -congestion_iterations 3 -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------
# Revision 1's congested slice and top had not ended repair_design here
# after 30 minutes; GRT_REPAIR=0 skips this repair.
estimate_parasitics -global_routing
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  if {[info exists port_chain_reach]} {
    pull_port_chains $port_chain_reach
  }
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
  unset_dont_use {HB*xp67_ASAP7*}
  repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  if {[info exists port_chain_reach]} {
    pull_port_chains $port_chain_reach
  }
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_timing.rpt
}

check_placement -verbose
global_connect
estimate_parasitics -global_routing
check_antennas -report_file $out/antennas.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
write_stage_reports $out grt
write_db $out/grt.odb
