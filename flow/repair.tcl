# ---------------------------------------------------------------------------
# repair.tcl : repair on extracted parasitics after detailed route
# ---------------------------------------------------------------------------
source flow/common.tcl
source flow/reports.tcl

set out $build_dir/repair
file mkdir $out

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------
# Extraction drops the router's patch wires from the database, so it runs in
# a session of its own and only its SPEF is kept
if {![info exists ::env(REPAIR_SPEF_DONE)]} {
  read_db $build_dir/route/route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/route.spef
  exit
}

read_db $build_dir/route/route.odb
prepare_design
set block [ord::get_db_block]

# The detailed route after repair rerouted the whole slice in its first pass
# (12,316 violations at 90%, 23 minutes in), as long as the route itself, so
# the slice keeps its routed database until the repair is incremental
if {[dict get {ioc_slice 0 ioc_fabric 1 illite_ioc 1} $level] == 0} {
  write_stage_summary $out/after.rpt route
  write_db $out/repair.odb
  exit
}

set ::clock_tree_built 1
read_flow_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $out/route.spef
}
write_stage_summary $out/before.rpt route

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Cells as they stand, so that only the nets of new, resized or moved cells
# lose their wires
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets whose driver or loads were removed
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

# ---------------------------------------------------------------------------
# Detailed route of the changed nets
# ---------------------------------------------------------------------------
set route_iterations 40
detailed_route \
  -output_drc $out/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
global_connect

estimate_parasitics -global_routing
write_stage_summary $out/after.rpt repair
write_db $out/repair.odb
