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
# The stage runs in three kinds of session (flow/repair.sh): extraction;
# repair, legalization and global route of the changed nets, written to
# repair_eco.odb; and the detailed route of that database, a fresh session for
# each attempt. Extraction drops the router's patch wires from the database,
# so it runs in a session of its own and only its SPEF is kept.
if {[info exists ::env(REPAIR_ROUTE)]} {
  source flow/repair_route.tcl
  exit
}

# Last round, on the repair's own route (REPAIR_FLAVOUR=extract, then swap):
# the route draws anew the nets of every changed cell and, after a DRT-1231
# stop, every net near the named pin, and those wires are not the ones that
# the sizing read. R62's final extraction found 12 pins over the 150 ps limit
# at SS (worst 167.3 ps), all on such nets, among them the D pins of
# line_addr[30] in three tracker entries, which the sizing had read under
# 135 ps. The routed database is extracted in a session of its own, and
# drivers of nets over 135 ps then take only a faster flavour of their own
# size, which needs no wire (flow/slew_sizing.tcl, flavour-only). The result
# is repair.odb; the final stage extracts it again.
if {[info exists ::env(REPAIR_FLAVOUR)]} {
  if {$::env(REPAIR_FLAVOUR) eq "extract"} {
    read_db $out/repair_routed.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/repair_routed.spef
    exit
  }
  read_db $out/repair_routed.odb
  prepare_design
  set ::clock_tree_built 1
  read_flow_sdc
  apply_regfile_spread
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $out/repair_routed.spef
  }
  write_stage_summary $out/routed.rpt repair
  set ::slew_sizing_flavour_only 1
  set ::slew_sizing_hold_floor $hold_margin
  source flow/slew_sizing.tcl
  lassign [slew_sizing 135.0 150.0 3] flavour_resized flavour_split flavour_left
  set over_limit [dict size [slew_sizing_nets 150.0]]
  puts "repair: flavour round on the routed database: $flavour_resized drivers swapped, $flavour_left nets left over 135 ps, $over_limit over 150 ps"
  set handle [open $out/slew_over_limit.txt w]
  puts $handle $over_limit
  close $handle
  write_stage_summary $out/flavour.rpt repair
  write_db $out/repair.odb
  exit
}
set repair_input $build_dir/route/route.odb
set repair_spef  $out/route.spef
if {![info exists ::env(REPAIR_SPEF_DONE)]} {
  read_db $build_dir/route/route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/route.spef
  exit
}

read_db $repair_input
prepare_design
set block [ord::get_db_block]

set ::clock_tree_built 1
read_flow_sdc
apply_regfile_spread
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $repair_spef
}
write_stage_summary $out/before.rpt route

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# A cell keeps its wires when it keeps its place and its footprint. The
# threshold-voltage flavours of a cell share one layout, so a swap between
# them changes no pin and needs no new wire.
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL|SRAM)$} [[$inst getMaster] getName] {} name
  return [list $name {*}[$inst getLocation]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

global_route -start_incremental

# Clock sinks at the far end of a leaf net: sign-off limits clock slew to
# 60 ps at TT, and a leaf whose slew comes from its wire reads nearly the
# same at SS (R34: u_commit.wr_be[9]/CLK 85.2 ps at SS, 80.7 ps at TT). The
# sinks over the limit at SS get a buffer of their own at their centre, fed
# from the same leaf net.
set clock_sink_slew 55.0
set far {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $clock_sink_slew} {
    dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set split 0
dict for {net pins} $far {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
    -location [list $x $y] -buffer_name clock_split_$split -net_name clock_split_net_$split
  puts "repair: [llength $pins] sinks of $net from clock_split_$split at ($x, $y)"
  incr split
}
puts "repair: $split clock leaf nets split"

# Slew: weak drivers of routed nets take a stronger flavour or size
# (flow/slew_sizing.tcl). The target leaves 10% of the 150 ps limit for the
# wires that resized cells' nets get anew and for sign-off's own extraction.
# A net still over the limit behind its strongest driver is split. It runs on
# the SPEF alone: the parasitics are estimated again below, since
# repair_timing after replace_cell on estimated and read parasitics stopped
# with EST-0104 in a trial.
source flow/slew_sizing.tcl
lassign [slew_sizing 135.0 150.0 3] slew_resized slew_split slew_left

# Nets that the repair makes or changes need parasitics of their own: with
# the SPEF alone, a new cell's output net has none and reads as ideal. Every
# net is estimated from the placement first and the SPEF then read over the
# nets it holds, so the resizer estimates only the nets it touches.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $repair_spef
}

# The repair keeps to moves that leave the routes in place: threshold-voltage
# swaps, upsizing and pin swaps for setup, and hold buffers. Buffering after
# the route needs new wires through the slice's densest area: R57's
# repair_design put 205 buffers on 160 nets for 211 slew misses, and the
# global route of the 1,215 changed nets detoured there (its estimate fell
# from -40.6 to -113.5 ps, the final extraction to -151.4 ps at SS, and 61
# pins read up to 971 ps of slew at sign-off, R58). The global route's
# optimism is for the stages before the route to meet.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -sequence "vt_swap,sizeup,swap" -skip_gate_cloning -skip_buffering
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells are legalised, and the cells within reach of
# them, so that each lands near the place the resizer chose; every other cell
# keeps its place. The first repair of revision 2's slice let the placer move
# any cell, and its route then reworked the whole slice (12,316 violations at
# 90% of the first pass, 23 minutes in). R54's repair held every unchanged
# cell, and in the slice's dense west side its new buffers landed up to 23 um
# from their loads (wire12891 to _26053_: 611 ps of slew at sign-off, R55).
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round(3.0 * $dbu)}]
set reach_y [expr {round(1.2 * $dbu)}]
set changed {}
set intended {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [footprint $inst]} {
    lappend changed $inst
    dict set intended $name [$inst getLocation]
  }
}
set bins {}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] - $reach_x) / $reach_x}]
  set x1 [expr {([$box xMax] + $reach_x) / $reach_x}]
  set y0 [expr {([$box yMin] - $reach_y) / $reach_y}]
  set y1 [expr {([$box yMax] + $reach_y) / $reach_y}]
  for {set bx $x0} {$bx <= $x1} {incr bx} {
    for {set by $y0} {$by <= $y1} {incr by} {
      dict set bins $bx,$by 1
    }
  }
}
set locked {}
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2 / $reach_x}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2 / $reach_y}]
    set master [$inst getMaster]
    if {[dict exists $bins $cx,$cy] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"
        && ![string match clkbuf* $name] && ![string match SDF* [$master getName]]} {
      incr free
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "repair: [llength $changed] new or resized cells, $free unchanged cells within reach may move, [llength $locked] cells held in place"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set far 0
set worst 0.0
set worst_name ""
dict for {name location} $intended {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $location x y
  lassign [$inst getLocation] nx ny
  set moved [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
  if {$moved > 5.0} {
    incr far
  }
  if {$moved > $worst} {
    set worst $moved
    set worst_name $name
  }
}
puts [format "repair: legalisation moved the changed cells up to %.1f um (%s); %d of %d more than 5 um" \
  $worst $worst_name $far [dict size $intended]]
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets with a marker left by the route stage, which ends after its last pass
# whatever it leaves (R80: one M3 spacing marker between _09593_ and VDD after
# 40 passes); the repair's route must end clean, so they are routed anew
if {[file exists $build_dir/route/route_drc.rpt]} {
  set handle [open $build_dir/route/route_drc.rpt]
  set marked 0
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> net_name]} {
        continue
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $net_name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr marked
      }
    }
  }
  close $handle
  puts "repair: $marked nets with a marker of the route stage"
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

# Timing on global-route estimates of every net; the final stage extracts
# the routed database
estimate_parasitics -global_routing
write_stage_summary $out/after.rpt repair
file delete -force $out/repair_retry.odb $out/retried.txt
write_db $out/repair_eco.odb
