# ---------------------------------------------------------------------------
# eco.tcl : B0 hold and slew repair on an A0 final database
# ---------------------------------------------------------------------------
source flow/common.tcl
source eco/report.tcl

set start_db   $::env(ECO_START)
set start_spef [file rootname $start_db].spef
set out        $build_dir/eco
file mkdir $out $build_dir/repair

read_db $start_db
prepare_design
puts "eco: $level from $start_db"

# ---------------------------------------------------------------------------
# B0 constraints and A0 parasitics
# ---------------------------------------------------------------------------
# scan_en stays free as in the flow, so that shift paths get hold repair too
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc constraints/$level.b0.func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $start_spef
}
write_b0_figures $out/before.rpt before

# ---------------------------------------------------------------------------
# Frozen cells and nets
# ---------------------------------------------------------------------------
# Flops keep their masters through a dont_use on every sequential cell. A
# dont_touch on them, or on the macros, would also bar buffers in front of
# their inputs (RSZ-3006). The clock tree is held outright.
set block [ord::get_db_block]
set sequential {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential]} {
      lappend sequential [$master getName]
    }
  }
}
set_dont_use $sequential

set clock_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    set_dont_touch [sta::find_instance [$inst getName]]
    incr clock_cells
  }
}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
puts "eco: [llength $sequential] sequential masters barred, $clock_cells clock cells and $clock_nets clock nets held"

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
remove_fillers

set start_state [dict create]
set placed_cells 0
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    incr placed_cells
  }
}

# ---------------------------------------------------------------------------
# Incremental global route
# ---------------------------------------------------------------------------
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set first [string index [lindex $signal_layers 0] 1]
set last  [string index [lindex $signal_layers 1] 1]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {[info exists guard_layer]} {
  set_routing_layers -signal [lindex $signal_layers 0]-$guard_layer -clock [lindex $clock_layers 0]-$guard_layer
  set_global_routing_layer_adjustment $guard_layer 1.0
}
foreach {layer adjustment} $route_adjustments {
  if {[string index $layer 1] >= $first && [string index $layer 1] <= $last} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# Slew repair
# ---------------------------------------------------------------------------
# Weak drivers first take a stronger flavour or size in place, flops
# excepted (flow/slew_sizing.tcl): on R59's route that left one of 58 nets
# over the limit without a new wire. repair_design then buffers what is left,
# the flops' nets among them.
set ::slew_sizing_flops none
source flow/slew_sizing.tcl
set b0_slew_limit 120.0
lassign [slew_sizing [expr {$b0_slew_limit * (100 - $eco_slew_margin) / 100.0}] $b0_slew_limit 3] \
  eco_slew_resized eco_slew_split eco_slew_left
write_b0_figures $out/after_sizing.rpt "after slew sizing"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
write_b0_figures $out/after_design.rpt "after slew repair"

# ---------------------------------------------------------------------------
# Setup recovery
# ---------------------------------------------------------------------------
# The new buffers cost setup on some paths. Sizing and Vt swaps alone win it
# back, so that no further buffer or clone is placed.
repair_timing -setup -setup_margin 0 -repair_tns $eco_setup_tns \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
write_b0_figures $out/after_setup.rpt "after setup recovery"

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------
# The HB delay cells serve hold repair alone, as in the flow
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal \
  -max_buffer_percent $eco_buffer_percent
write_b0_figures $out/after_hold.rpt "after hold repair"

# ---------------------------------------------------------------------------
# Legalize new and resized cells
# ---------------------------------------------------------------------------
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_state $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $start_state $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Moved, removed and touched
# ---------------------------------------------------------------------------
set removed 0
dict for {name state} $start_state {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set moved {}
foreach inst [concat $resized $locked] {
  set state [dict get $start_state [$inst getName]]
  if {[lrange $state 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
  }
}

set touched [dict create]
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

set handle [open $out/changes.rpt w]
puts $handle [format "%-16s %8d" placed_cells $placed_cells]
puts $handle [format "%-16s %8d" cells_added [llength $added]]
puts $handle [format "%-16s %8d" cells_resized [llength $resized]]
puts $handle [format "%-16s %8d" cells_moved [llength $moved]]
puts $handle [format "%-16s %8d" cells_removed $removed]
puts $handle [format "%-16s %8d" nets_touched [dict size $touched]]
puts $handle [format "%-16s %8.2f %%" moved_share [expr {100.0 * [llength $moved] / $placed_cells}]]
close $handle
puts [exec cat $out/changes.rpt]
if {$removed} {
  error "eco: $removed cells of the A0 database were removed"
}

# ---------------------------------------------------------------------------
# Route the touched nets
# ---------------------------------------------------------------------------
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

# A touched net's old wire no longer meets its pins, so it is routed anew
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The detailed route runs in sessions of its own (eco/route.sh, which runs
# flow/repair_route.tcl through flow/repair.tcl): a route that the router
# stops with DRT-1231 is run again in a new session, since a second
# detailed_route in one session keeps the first one's markers (R54, R55).
file delete -force $build_dir/repair/repair_retry.odb $build_dir/repair/retried.txt
write_db $build_dir/repair/repair_eco.odb
