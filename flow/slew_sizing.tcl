# ---------------------------------------------------------------------------
# slew_sizing.tcl : slew repair on the routed database by sizing drivers
# ---------------------------------------------------------------------------
# Sourced by repair.tcl, with extracted parasitics loaded. R60 left 237 pins
# over the 150 ps slew limit at SS on 58 nets (R59's final database), and on
# 57 of them the driver's own output slew was within 30 ps of the worst load:
# the drivers were too weak for their routed wires (31 SDFHx1 outputs, eleven
# INVx1, eight OA222x2). Such a net is mended where its wire is: the driver
# takes a stronger threshold-voltage flavour or a larger size of the same
# function, chosen by the timer, and no wire changes but those of the driver's
# own pins; a flavour swap changes none. Flops take a larger size only where
# no flavour of theirs meets the target. A net still over the limit behind its
# strongest driver is split: a buffer at the centre of its far loads drives
# them from the same net. It runs with the SPEF alone read: insert_buffer on
# estimated and read parasitics stopped with EST-0104 in a trial on R59's
# route, and the caller estimates the new nets afterwards.
#
# slew_sizing TARGET_PS LIMIT_PS ROUNDS : returns {resized split left}

# Cells that the flow keeps out of repair (prepare_design in common.tcl)
proc slew_sizing_usable {name} {
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* DFFLQ* SDFL* DHL* DLL* HB*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Cells of the same function as NAME, by the library's naming (function,
# x and drive, flavour) and with the same pin names
proc slew_sizing_family {name} {
  if {![info exists ::slew_sizing_cells]} {
    set ::slew_sizing_cells {}
    foreach cell [get_lib_cells *] {
      set cell_name [get_name $cell]
      if {[regexp {^(.+?)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $cell_name -> base]
          && [slew_sizing_usable $cell_name]} {
        dict set ::slew_sizing_cells $base $cell_name 1
      }
    }
  }
  set family {}
  if {![regexp {^(.+?)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $name -> base]
      || ![dict exists $::slew_sizing_cells $base]} {
    return $family
  }
  set pins [lsort -unique [lmap pin [get_lib_pins */$name/*] {get_name $pin}]]
  foreach cell_name [dict keys [dict get $::slew_sizing_cells $base]] {
    set other [lsort -unique [lmap pin [get_lib_pins */$cell_name/*] {get_name $pin}]]
    if {$other eq $pins} {
      lappend family $cell_name
    }
  }
  return $family
}

# Worst slew over the loads of a net
proc slew_sizing_worst {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Nets with a load over the target, each with its driving pin
proc slew_sizing_nets {target} {
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  return $nets
}

# Tries each cell of CELLS on INST: narrowest first, and at one width the
# flavour of least leakage. The first that meets the target is taken, or else
# the lowest slew. Returns {cell slew}; INST is left on the last cell tried.
proc slew_sizing_try {inst net cells target best best_slew} {
  set order {}
  foreach cell_name $cells {
    set width [[[ord::get_db] findMaster $cell_name] getWidth]
    regexp {_ASAP7_75t_(R|L|SL)$} $cell_name -> vt
    lappend order [list $cell_name $width [dict get {R 0 L 1 SL 2} $vt]]
  }
  set order [lsort -integer -index 2 $order]
  set order [lsort -integer -index 1 $order]
  foreach item $order {
    set cell_name [lindex $item 0]
    replace_cell $inst $cell_name
    set slew [slew_sizing_worst $net]
    if {$slew < $best_slew} {
      set best $cell_name
      set best_slew $slew
    }
    if {$slew <= $target} {
      break
    }
  }
  return [list $best $best_slew]
}

# What a flop that drives a net over the target may take: "size" (a flavour,
# else a larger size) in the A0 repair, "none" in the B0 ECO, whose frozen
# logic keeps every flop's master
if {![info exists ::slew_sizing_flops]} {
  set ::slew_sizing_flops size
}

# Flavour-only sizing (::slew_sizing_flavour_only 1), for the repair stage's
# last round on its own route: every driver may take only another
# threshold-voltage flavour of its own size, which shares its layout, so that
# no wire changes and no route follows; no net is split, since a buffer needs
# one. A swap to a faster flavour shortens the paths through the driver, so
# it is taken only if the worst hold slack through the driver's output stays
# at ::slew_sizing_hold_floor ps or above, or does not fall where it already
# lies below that.
if {![info exists ::slew_sizing_flavour_only]} {
  set ::slew_sizing_flavour_only 0
}
if {![info exists ::slew_sizing_hold_floor]} {
  set ::slew_sizing_hold_floor 0.0
}

# Worst hold slack through PIN over the loaded corners, in ps
proc slew_sizing_hold {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

proc slew_sizing {target limit rounds} {
  set resized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [slew_sizing_nets $target]
    puts "slew sizing: round $round, [dict size $nets] nets with a load over $target ps"
    if {![dict size $nets]} {
      break
    }
    set changed 0
    dict for {name net} $nets {
      set driver ""
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
          set driver $pin
        }
      }
      if {$driver eq ""} {
        continue
      }
      set inst [get_cells -of_objects $driver]
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[$db_inst getMaster] isBlock]
          || [regexp {^(clkbuf|clkload|delaybuf|clock_split)} [get_full_name $inst]]} {
        continue
      }
      if {$::slew_sizing_flops eq "none" && [[$db_inst getMaster] isSequential]} {
        puts "slew sizing: [get_full_name $inst] keeps its master (flop)"
        continue
      }
      set now [get_property $inst ref_name]
      # Candidates: every usable cell of the same function. A flop first
      # tries the flavours of its own size, since a new size moves its clock
      # pin and its leaf net is routed again; only if none meets the target
      # does it take a larger size.
      regsub {_ASAP7_75t_(R|L|SL)$} $now {} size
      set sequential [[$db_inst getMaster] isSequential]
      set same {}
      set other {}
      foreach cell_name [slew_sizing_family $now] {
        if {$cell_name eq $now} {
          continue
        }
        if {($sequential || $::slew_sizing_flavour_only)
            && ![string match ${size}_ASAP7_75t_* $cell_name]} {
          if {!$::slew_sizing_flavour_only} {
            lappend other $cell_name
          }
        } else {
          lappend same $cell_name
        }
      }
      set best $now
      set best_slew [slew_sizing_worst $net]
      set hold_before [slew_sizing_hold $driver]
      foreach group [list $same $other] {
        lassign [slew_sizing_try $inst $net $group $target $best $best_slew] best best_slew
        replace_cell $inst $best
        if {$best_slew <= $target} {
          break
        }
      }
      replace_cell $inst $best
      if {$::slew_sizing_flavour_only && $best ne $now} {
        set hold_after [slew_sizing_hold $driver]
        if {$hold_after < $::slew_sizing_hold_floor && $hold_after < $hold_before} {
          replace_cell $inst $now
          puts [format "slew sizing: %s keeps %s, %s would take hold through it from %.1f to %.1f ps" \
            [get_full_name $inst] $now $best $hold_before $hold_after]
          set best $now
          set best_slew [slew_sizing_worst $net]
        }
      }
      if {$best ne $now} {
        incr resized
        incr changed
        puts [format "slew sizing: %s %s -> %s, %.1f ps" [get_full_name $inst] $now $best $best_slew]
      } else {
        puts [format "slew sizing: %s driven by %s stays at %.1f ps" $name $now $best_slew]
      }
    }
    if {!$changed} {
      break
    }
  }
  # A net over the limit behind its strongest driver is limited by its wire:
  # its loads over the target get a buffer of their own at their centre, fed
  # from the same net
  set split 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {name net} [slew_sizing_nets $limit] {
    if {$::slew_sizing_flavour_only} {
      puts [format "slew sizing: %s left over the limit at %.1f ps (flavours only)" \
        $name [slew_sizing_worst $net]]
      continue
    }
    set loads {}
    set far {}
    set driver_pin ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver_pin $pin
      }
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
        if {[get_property $pin slew_max] > $target} {
          lappend far $pin
        }
      }
    }
    # Every load over the target: the wire is too long for the driver as a
    # whole (R79: net10234, a BUFx24 in SLVT to 19 loads, 9 of them up to
    # 178.9 ps at sign-off), and the half of the loads farthest from the
    # driver take the buffer
    if {[llength $far] == [llength $loads] && [llength $loads] >= 4 && $driver_pin ne ""} {
      set origin [[sta::sta_to_db_inst [get_cells -of_objects $driver_pin]] getBBox]
      set ox [expr {([$origin xMin] + [$origin xMax]) / 2}]
      set oy [expr {([$origin yMin] + [$origin yMax]) / 2}]
      set ranked {}
      foreach pin $loads {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        lappend ranked [list $pin [expr {abs(([$box xMin] + [$box xMax]) / 2 - $ox) + abs(([$box yMin] + [$box yMax]) / 2 - $oy)}]]
      }
      set ranked [lsort -integer -decreasing -index 1 $ranked]
      set far [lmap item [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] {lindex $item 0}]
    }
    if {[llength $far] < 2 || [llength $far] == [llength $loads]} {
      puts "slew sizing: $name left as it is, [llength $far] of [llength $loads] loads over $target ps"
      continue
    }
    set xs {}
    set ys {}
    foreach pin $far {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins $far \
      -location [list $x $y] -buffer_name slew_split_$split -net_name slew_split_net_$split
    puts [format "slew sizing: %d of %d loads of %s from slew_split_%d at (%.1f, %.1f)" \
      [llength $far] [llength $loads] $name $split $x $y]
    incr split
  }
  set left [dict size [slew_sizing_nets $target]]
  puts "slew sizing: $resized drivers resized, $split nets split, $left nets left over $target ps (the split ones without parasitics)"
  return [list $resized $split $left]
}
