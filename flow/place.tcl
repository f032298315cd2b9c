# ---------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair and legalization
# ---------------------------------------------------------------------------
source flow/common.tcl
source flow/port_chains.tcl
read_db $build_dir/pdn/pdn.odb
prepare_design

set global_only [expr {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"}]
set out   $build_dir/[expr {$global_only ? "gpl" : "place"}]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $out

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# scan_en stays free in the flow, so that shift paths behind the clock gates
# are timed and repaired too
set ::flow_scan_free 1
utl::teeStringBegin
read_sdc constraints/$level.func.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA|ERROR} $sdc_messages]} {
  error "constraints: constraints/$level.func.sdc names objects that are not in the design"
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# The global placer does not see macro halos, so each halo is also a hard
# placement blockage
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}

# Timing-driven net weights from a virtual repair at 64% overflow. Its buffers
# are never kept (-keep_resize_below_overflow 0), which bounds the pass to
# about 2 minutes on the slice, where a kept rebuffering pass took 15. The
# pass at 40% falls inside the routability iterations and is skipped there.
# A level can turn the weights off (place_timing_driven 0). Timing is repaired
# below, from the high-fanout nets up.
set placer_options {}
if {![info exists place_timing_driven] || $place_timing_driven} {
  set placer_options {-timing_driven -keep_resize_below_overflow 0 -timing_driven_net_reweight_overflow {64 40}}
}
# Areas that a level keeps free during global placement only (place_keep_outs,
# in um). Legalization and repair may use them afterwards.
set keep_outs {}
if {[info exists place_keep_outs]} {
  foreach area $place_keep_outs {
    lassign $area x_low y_low x_high y_high
    lappend keep_outs [odb::dbBlockage_create $block \
      [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
      [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
  }
}
# Ports on the strip port layer cross the fabric to the top strip. Their
# buffers go in before global placement, fixed in the strip's northmost row
# under their ports, so that the placer pulls the logic behind them to the
# strip rather than to the ports on the north edge (R51: 310 DMA ingress
# registers and 622 long-wire buffers in the north row).
set strip_buffers {}
set strip_port_nets {}
if {[info exists strip_port_layer]} {
  set strip_row [expr {round(([lindex $top_strip_band 1] - 0.27) * $dbu)}]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[lindex $vt_list 0]]
  # Clock ports are left to the tree builder, as buffer_ports leaves them
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] == 0 ||
        [$bterm getName] in $clock_ports} {
      continue
    }
    set on_layer 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $strip_port_layer} {
          set on_layer 1
          set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    if {!$on_layer} {
      continue
    }
    set index [llength $strip_buffers]
    set inner [odb::dbNet_create $block "strip_port_net$index"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $buffer_master "strip_port_buffer$index"]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    $buffer setLocation [expr {max([[$block getCoreArea] xMin], $port_x - [$buffer_master getWidth] / 2)}] $strip_row
    $buffer setPlacementStatus FIRM
    lappend strip_buffers $buffer
    lappend strip_port_nets [$net getName]
  }
  global_connect
  puts "strip ports: [llength $strip_buffers] buffers in the strip's northmost row"
}

# Flops that a level holds in a stretch of the top strip (place_anchors: x in
# um and a pattern of instance names) go to free sites spread evenly over the
# strip's rows there and stay fixed through global placement, so that the
# placer gathers their logic around them. Repair and legalization may move
# them afterwards.
set anchored {}
if {[info exists place_anchors]} {
  set strip_low  [expr {round([lindex $top_strip_band 0] * $dbu)}]
  set strip_high [expr {round([lindex $top_strip_band 1] * $dbu)}]
  foreach anchor $place_anchors {
    lassign $anchor x_low x_high pattern
    set x_low  [expr {round($x_low * $dbu)}]
    set x_high [expr {round($x_high * $dbu)}]

    set named {}
    foreach inst [$block getInsts] {
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      # The database keeps the brackets of bus bits escaped
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp $pattern $name]} {
        lappend named [list $name $inst]
      }
    }
    set members {}
    foreach item [lsort -dictionary -index 0 $named] {
      lappend members [lindex $item 1]
    }

    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $strip_low && [$box yMax] <= $strip_high &&
          [$box xMin] <= $x_low && [$box xMax] >= $x_high} {
        lappend rows [list [$box yMin] $row]
      }
    }
    set rows [lsort -integer -decreasing -index 0 $rows]
    if {[llength $members] == 0 || [llength $rows] == 0} {
      error "place_anchors: no flop matches $pattern, or no strip row spans x = $x_low to $x_high"
    }

    # Cells already placed there (taps, strip port buffers), by row
    set taken {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isPlaced] && ![[$inst getMaster] isBlock] &&
          [$box xMax] > $x_low && [$box xMin] < $x_high &&
          [$box yMax] > $strip_low && [$box yMin] < $strip_high} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }

    # Rows with less than half of the stretch open in gaps that take a flop
    # (the strip port buffers' row) are left out
    set widest 0
    foreach inst $members {
      set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
    }
    set open_rows {}
    foreach item $rows {
      set spans [expr {[dict exists $taken [lindex $item 0]] ? [dict get $taken [lindex $item 0]] : {}}]
      set edge $x_low
      set open 0
      foreach span [lsort -integer -index 0 [concat $spans [list [list $x_high $x_high]]]] {
        if {[lindex $span 0] - $edge >= $widest} {
          incr open [expr {[lindex $span 0] - $edge}]
        }
        set edge [expr {max($edge, [lindex $span 1])}]
      }
      if {2 * $open >= $x_high - $x_low} {
        lappend open_rows $item
      }
    }
    set rows $open_rows

    set per_row [expr {([llength $members] + [llength $rows] - 1) / [llength $rows]}]
    set pitch   [expr {double($x_high - $x_low) / $per_row}]
    set index 0
    foreach inst $members {
      lassign [lindex $rows [expr {$index / $per_row}]] y row
      set slot   [expr {$index % $per_row}]
      set site   [[$row getSite] getWidth]
      set width  [[$inst getMaster] getWidth]
      set origin [[$row getBBox] xMin]
      set centre [expr {round(($x_low + ($slot + 0.5) * $pitch - $width / 2.0 - $origin) / $site)}]
      set used   [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      set found  0
      for {set step 0} {$step < 2 * $pitch / $site && !$found} {incr step} {
        set x [expr {$origin + ($centre + ($step % 2 ? -($step + 1) / 2 : $step / 2)) * $site}]
        if {$x < $x_low || $x + $width > $x_high} {
          continue
        }
        set found 1
        foreach span $used {
          if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
            set found 0
            break
          }
        }
      }
      if {!$found} {
        error "place_anchors: no free site for [$inst getName] at y = [expr {$y / double($dbu)}] um"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      lappend anchored $inst
      incr index
    }
    puts "anchors: [llength $members] flops held at x = [expr {$x_low / double($dbu)}] to\
          [expr {$x_high / double($dbu)}] um over [llength $rows] rows"
  }
}

global_placement -routability_driven -density $place_density {*}$placer_options
foreach blockage $keep_outs {
  odb::dbBlockage_destroy $blockage
}
foreach inst [concat $strip_buffers $anchored] {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Scan stitching
# ---------------------------------------------------------------------------
# Clock root of a register pin: the port reached back through clock gates,
# buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_root [$inst findITerm CLK]]
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return [clock_root [$inst findITerm A]]
    }
    return ""
  }
  return ""
}

# Scan flops by clock domain. A synchronizer's first stage is always followed
# by its own second stage, so that no chain ends on it and it drives no other
# register.
set units {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*)stage2$} $name -> prefix] && [$block findInst ${prefix}stage1] ne "NULL"} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan: no clock port found for $name"
  }
  set members [list $inst]
  if {[regexp {^(.*)stage1$} $name -> prefix]} {
    set second [$block findInst ${prefix}stage2]
    if {$second ne "NULL" && [string match SDFH* [[$second getMaster] getName]]} {
      lappend members $second
    }
  }
  lassign [$inst getLocation] x y
  dict lappend units $domain [list $x $y $members]
}

# Buffers and ties left without a load, back to the first cell that still
# drives something
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# Each domain's flops are ordered along a serpentine of horizontal bands and
# cut into that domain's chains, of equal length within one flop.
set core [$block getCoreArea]
set chain_lengths {}
set chain_list [open $out/chains.txt w]
puts $chain_list "# chain: scan_in scan_out clock length, then the instances from scan_in to scan_out"
puts $chain_list "# every stage is an SDFH with only QN, so the data inverts at each stage"
dict for {domain members} $units {
  if {![dict exists $scan_chains $domain]} {
    error "scan: $domain clocks [llength $members] scan flops but has no chains"
  }
}
dict for {domain all_bits} $scan_chains {
  if {![dict exists $units $domain]} {
    error "scan: no scan flop is clocked by $domain"
  }
  foreach part [scan_parts $all_bits [dict get $units $domain] $core] {
  lassign $part bits part_units sign
  set band [expr {max(int(5.0 * $dbu), [$core dy] / (2 * [llength $bits]))}]
  set keyed {}
  foreach unit $part_units {
    lassign $unit x y members
    set row [expr {($y - [$core yMin]) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$sign * $x : $sign * $x}] $members]
  }
  set ordered {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $unit 2]
  }

  set total [llength $ordered]
  set start 0
  set index 0
  foreach bit $bits {
    incr index
    set stop [expr {$index * $total / [llength $bits]}]
    if {$stop < $total && [string match *stage1 [[lindex $ordered [expr {$stop - 1}]] getName]]} {
      incr stop
    }
    set chain [lrange $ordered $start [expr {$stop - 1}]]
    set start $stop

    set scan_in  [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: scan_in\[$bit\] or scan_out\[$bit\] is not a port of $level"
    }
    set feed [$scan_in getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $feed
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $feed
      set feed [[$inst findITerm QN] getNet]
    }

    # The RTL ties the scan outputs low. The tie and its port buffer go once
    # they drive nothing.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      remove_dead_drivers $old
    }
    $scan_out connect $feed

    puts $chain_list "chain scan_in\[$bit\] scan_out\[$bit\] $domain [llength $chain]"
    foreach inst $chain {
      puts $chain_list "  [$inst getName]"
    }
    dict lappend chain_lengths $domain [llength $chain]
  }
  }
}
close $chain_list

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set failures {}

# Every endpoint constrained, every clock and input delay in place
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
if {[string trim $setup_messages] ne ""} {
  lappend failures "check_setup reports unconstrained or unclocked logic"
}

# Macros and partitions: fixed, inside the core, apart and on the grid
set core_box [$block getCoreArea]
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
set hard {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend hard $inst
  }
}
foreach inst $hard {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$manufacturing_grid > 0 && ([$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $hard {
    set other_box [$other getBBox]
    if {[string compare [$other getName] $name] > 0 &&
        [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# Supply pins of every instance on a supply net, as the power grid stage left
# them
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr open_supply
        if {$open_supply <= 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
if {$open_supply} {
  lappend failures "$open_supply supply pins are not on a supply net"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAILED: $failure"
  }
  error "placement checks failed"
}
puts "checks: constraints, macros and supply pins are clean"

# The landing check judges a legal placement, so the cells are legalized
# before the database is written
if {$global_only} {
  detailed_placement
  check_placement -verbose
  write_db $out/gpl.odb
  exit
}

# ---------------------------------------------------------------------------
# Repair, setup at SS and hold at FF
# ---------------------------------------------------------------------------
estimate_parasitics -placement
# Every port gets a buffer of its own. At the top, those of the north ports
# are legalized into the north row, between the port and the fabric's pin.
# The strip ports have theirs already.
foreach name $strip_port_nets {
  set_dont_touch [get_nets $name]
}
buffer_ports -buffer_cell BUFx2_ASAP7_75t_[lindex $vt_list 0]
foreach name $strip_port_nets {
  unset_dont_touch [get_nets $name]
}

# Synthesis leaves one tie cell of each kind, so each constant load gets its
# own copy beside it
foreach tie {TIEHIx1 TIELOx1} pin {H L} {
  repair_tie_fanout -separation 0.5 ${tie}_ASAP7_75t_[lindex $vt_list 0]/$pin
}

# High-fanout nets (scan_en, resets, selects) get timing-driven buffer trees
# first, because repair_design alone strings their loads on one long chain
# (2.5 ns on scan_en of the slice). Clock nets are left to the tree builder.
set clock_pins {CLK rclk wclk GCLK}
foreach net [get_nets *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] < $rebuffer_fanout || [llength $driver] != 1} {
    continue
  }
  set clocked 0
  foreach pin [concat $driver $loads] {
    if {[get_property $pin lib_pin_name] in $clock_pins} {
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    rsz::rebuffer_net $driver
  }
}

repair_design -slew_margin 10 -cap_margin 10

repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
detailed_placement
estimate_parasitics -placement

# The top leaves hold to the clock tree stage, see its settings
if {![info exists hold_after_tree]} {
  unset_dont_use {HB*xp67_ASAP7*}
  repair_timing -hold -hold_margin $hold_margin
}
if {[info exists port_chain_reach]} {
  pull_port_chains $port_chain_reach
}
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set wns_ss [sta::worst_slack -corner ss -max]
set tns_ss [sta::total_negative_slack -corner ss -max]
set wns_ff [sta::worst_slack -corner ff -max]
set whs_ff [sta::worst_slack -corner ff -min]
set ths_ff [sta::total_negative_slack -corner ff -min]
set whs_ss [sta::worst_slack -corner ss -min]

set cells 0
set slvt 0
set flops 0
set buffers 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
}

set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set summary [open $out/place.rpt w]
puts $summary [format "%-22s %s" level $level]
puts $summary [format "%-22s %10.1f ps" wns_setup_ss $wns_ss]
puts $summary [format "%-22s %10.1f ps" tns_setup_ss $tns_ss]
puts $summary [format "%-22s %10.1f ps" wns_setup_ff $wns_ff]
puts $summary [format "%-22s %10.1f ps" whs_hold_ff $whs_ff]
puts $summary [format "%-22s %10.1f ps" ths_hold_ff $ths_ff]
puts $summary [format "%-22s %10.1f ps" whs_hold_ss $whs_ss]
puts $summary [format "%-22s %10.1f %%" utilization [expr {100 * $used / $core_area}]]
puts $summary [format "%-22s %10d" cells $cells]
puts $summary [format "%-22s %10d" taps $taps]
puts $summary [format "%-22s %10d" flops $flops]
puts $summary [format "%-22s %10d" buffers $buffers]
puts $summary [format "%-22s %10.1f %%" slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
dict for {domain lengths} $chain_lengths {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts $summary [format "%-22s %s (%.1f %% spread)" chains_$domain $lengths \
    [expr {100.0 * ($longest - $shortest) / max($longest, 1)}]]
}
close $summary
puts [exec cat $out/place.rpt]

# Worst paths at SS and FF, with their logic depth
proc report_paths {file corner min_max count} {
  set handle [open $file w]
  puts $handle [format "%-10s %6s  %-50s %s" slack levels startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count $count -sort_by_slack -corner $corner] {
    # Pins run from the endpoint back to the clock port. The path starts at
    # the first register clock pin met on the way, else at the input port.
    set pins [[$path_end path] pins]
    set start [lindex $pins end]
    set last  [expr {[llength $pins] - 2}]
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set pin [lindex $pins $index]
      if {[get_property -quiet $pin lib_pin_name] in {CLK rclk wclk}} {
        set start [get_cells -of_objects $pin]
        set last  [expr {$index - 2}]
        break
      }
    }
    set cells {}
    foreach pin [lrange $pins 1 $last] {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set levels [dict size $cells]
    set start [get_full_name $start]
    set end   [get_full_name [lindex $pins 0]]
    puts $handle [format "%-10.1f %6d  %-50s %s" [sta::time_sta_ui [$path_end slack]] $levels $start $end]
  }
  close $handle
}
report_paths $out/paths_setup_ss.rpt ss max 30
report_paths $out/paths_hold_ff.rpt  ff min 30
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {fanout cap slew} > $out/worst_setup_ss.rpt
report_checks -path_delay min -corner ff -format full_clock_expanded > $out/worst_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area

write_db $out/place.odb
