# ---------------------------------------------------------------------------
# eco_slew.tcl : buffers on the last slew misses of the routed database
# ---------------------------------------------------------------------------
source flow/common.tcl
source flow/reports.tcl

set out $build_dir/eco
file mkdir $out

# Extractions in a session of their own, as in the repair stage: the
# repair's database before the edit, the ECO's route after it
if {$::env(ECO_STEP) eq "extract"} {
  read_db $build_dir/repair/repair.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/repair.spef
  exit
}
if {$::env(ECO_STEP) eq "extract_route"} {
  read_db $out/eco_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/eco_route.spef
  exit
}

# ---------------------------------------------------------------------------
# Flavour round on the ECO's own route
# ---------------------------------------------------------------------------
# The ECO's route also draws anew nets near the new buffers, and sign-off of
# R88 found 12 pins over the 150 ps limit at SS on such nets (worst 195.5 ps,
# a load that the edit never touched). As in the repair's last round, the
# drivers of nets over 135 ps on this route's extraction take only a faster
# flavour of their own size, which shares its layout, so no wire changes.
if {$::env(ECO_STEP) eq "flavour"} {
  read_db $out/eco_route.odb
  prepare_design
  set ::clock_tree_built 1
  read_flow_sdc
  apply_regfile_spread
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $out/eco_route.spef
  }
  write_stage_summary $out/routed.rpt eco
  set ::slew_sizing_flavour_only 1
  set ::slew_sizing_hold_floor $hold_margin
  source flow/slew_sizing.tcl
  lassign [slew_sizing 135.0 150.0 3] resized split left
  set over_limit [dict size [slew_sizing_nets 150.0]]
  puts "eco: flavour round: $resized drivers swapped, $left nets left over 135 ps, $over_limit over 150 ps"
  write_stage_summary $out/flavour.rpt eco
  write_db $out/eco.odb
  exit
}

read_db $build_dir/repair/repair.odb
prepare_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_flow_sdc
apply_regfile_spread
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $out/repair.spef
}
write_stage_summary $out/before.rpt repair

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental

proc centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# ---------------------------------------------------------------------------
# Clock sinks
# ---------------------------------------------------------------------------
# Sign-off holds clock slew to 60 ps at TT, which the repair's 55 ps target
# at SS leaves room for. A leaf whose route came after the repair read it
# can end over (R87: six sinks of u_commit's data clock at 67.1 ps at TT).
set far {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 55.0} {
    dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set count 0
dict for {net pins} $far {
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
    -location [centre $pins] -buffer_name eco_clock_$count -net_name eco_clock_net_$count
  puts "eco: [llength $pins] sinks of $net behind eco_clock_$count"
  incr count
}

# ---------------------------------------------------------------------------
# Signal nets
# ---------------------------------------------------------------------------
# Loads over 140 ps get a buffer halfway between their driver and their
# centre, which halves the wire that each side drives
set slow {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] in {CLK rclk wclk}} {
    continue
  }
  if {[get_property $pin slew_max] > 140.0} {
    dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set count 0
dict for {net pins} $slow {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco: $net has no single driver and keeps its slew"
    continue
  }
  lassign [centre $pins] x y
  lassign [centre $driver] dx dy
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets $net] -load_pins $pins \
    -location [list [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]] \
    -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  puts "eco: [llength $pins] loads of $net behind eco_slew_$count"
  incr count
}

# ---------------------------------------------------------------------------
# Legalization and route
# ---------------------------------------------------------------------------
# Only the new buffers move
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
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

set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $added] buffers, [dict size $touched] nets routed anew"
global_route -end_incremental -allow_congestion

utl::teeStringBegin
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 40 -verbose 1
set messages [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $messages]
if {![llength $counts]} {
  error "eco: the router reported no violation count"
}
if {[lindex $counts end] > 0} {
  error "eco: detailed route left [lindex $counts end] violations"
}
check_antennas -report_file $out/antennas.rpt
global_connect
write_db $out/eco_route.odb
