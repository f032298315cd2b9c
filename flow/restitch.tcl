# ---------------------------------------------------------------------------
# restitch.tcl : scan chains reordered by clock leaf after the tree
# ---------------------------------------------------------------------------

# Clock root of a register pin, back through gates, buffers and inverters
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [scan_clock_root [$inst findITerm CLK]]
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    return [scan_clock_root [$inst findITerm A]]
  }
  return ""
}

# Buffers left without a load, back to the first cell that still drives one
proc remove_unloaded_buffers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_unloaded_buffers $input
  }
}

# The net that feeds a chain: past the port's own buffer, if it has one
proc scan_feed_net {bterm} {
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Chains rebuilt domain by domain. Flops that share a clock leaf follow one
# another, so most shift paths see no skew and need no hold buffer. The
# leaves are visited along a serpentine of horizontal bands, and each leaf's
# flops in the band's direction. A synchronizer's two stages stay together.
proc restitch_scan_chains {chain_file} {
  global scan_chains
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  # Units of one or two flops, grouped by domain and clock leaf
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^(.*)stage2$} $name -> prefix] && [$block findInst ${prefix}stage1] ne "NULL"} {
      continue
    }
    set clock [$inst findITerm CLK]
    set domain [scan_clock_root $clock]
    if {$domain eq ""} {
      error "restitch: no clock port found for $name"
    }
    set members [list $inst]
    if {[regexp {^(.*)stage1$} $name -> prefix]} {
      set second [$block findInst ${prefix}stage2]
      if {$second ne "NULL" && [string match SDFH* [[$second getMaster] getName]]} {
        lappend members $second
      }
    }
    set driver [[$clock getNet] getFirstOutput]
    set leaf [expr {$driver eq "NULL" ? [[$clock getNet] getName] : [[$driver getInst] getName]}]
    lassign [$inst getLocation] x y
    dict lappend groups [list $domain $leaf] [list $x $y $members]
  }
  set leaves {}
  dict for {key units} $groups {
    dict set leaves {*}$key $units
  }

  set lengths {}
  set handle [open $chain_file w]
  puts $handle "# chain: scan_in scan_out clock length, then the instances from scan_in to scan_out"
  puts $handle "# every stage is an SDFH with only QN, so the data inverts at each stage"
  dict for {domain all_bits} $scan_chains {
    if {![dict exists $leaves $domain]} {
      error "restitch: no scan flop is clocked by $domain"
    }
    # Leaves by the centroids of their flops
    set records {}
    dict for {leaf units} [dict get $leaves $domain] {
      set x_sum 0
      set y_sum 0
      foreach unit $units {
        lassign $unit x y
        incr x_sum $x
        incr y_sum $y
      }
      lappend records [list [expr {$x_sum / [llength $units]}] [expr {$y_sum / [llength $units]}] $units]
    }
    foreach part [scan_parts $all_bits $records $core] {
    lassign $part bits part_records sign
    set band [expr {max(int(5.0 * $dbu), [$core dy] / (2 * [llength $bits]))}]

    # Leaves in serpentine order of their centroids
    set keyed {}
    foreach record $part_records {
      lassign $record x y units
      set row [expr {($y - [$core yMin]) / $band}]
      set direction [expr {$row % 2 ? -$sign : $sign}]
      set ordered {}
      foreach unit [lsort -integer -index 0 $units] {
        lappend ordered {*}[lindex $unit 2]
      }
      if {$direction < 0} {
        set ordered [lreverse $ordered]
      }
      lappend keyed [list $row [expr {$direction * $x}] $ordered]
    }
    set ordered {}
    foreach leaf [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered {*}[lindex $leaf 2]
    }

    # Equal chains, none ending on a synchronizer's first stage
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
      set feed [scan_feed_net $scan_in]
      set released {}
      foreach inst $chain {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} {
          lappend released [[$pin getNet] getName]
        }
        $pin disconnect
        $pin connect $feed
        set feed [[$inst findITerm QN] getNet]
      }

      # The port's own buffer, if any, now takes the last stage
      set port_net [$scan_out getNet]
      set driver [$port_net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        lappend released [[$input getNet] getName]
        $input disconnect
        $input connect $feed
      } else {
        lappend released [$port_net getName]
        $scan_out disconnect
        $scan_out connect $feed
      }
      foreach name $released {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          remove_unloaded_buffers $net
        }
      }

      puts $handle "chain scan_in\[$bit\] scan_out\[$bit\] $domain [llength $chain]"
      foreach inst $chain {
        puts $handle "  [$inst getName]"
      }
      dict lappend lengths $domain [llength $chain]
    }
    }
  }
  close $handle
  return $lengths
}
