# ---------------------------------------------------------------------------
# port_chains.tcl : input port buffer chains kept under their ports
# ---------------------------------------------------------------------------
# pull_port_chains REACH : the buffers in series behind each input port (its
# hold buffers and its own port buffer) that lie more than REACH um east or
# west of the span from the port to the chain's loads go back to the edge of
# that span, each at its own height, for the legalization that follows. Fixed
# cells and clock ports are left alone.
#
# Hold repair puts each new buffer halfway between the port and the chain's
# first cell, so a chain that a legalization has pushed sideways draws its
# next buffers further the same way.
proc pull_port_chains {reach} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set limit [expr {round($reach * $dbu)}]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" ||
        [$bterm getName] in $clock_ports} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set west [expr {([$box xMin] + [$box xMax]) / 2}]
    set east $west

    # The chain runs while each net has a single load and that load is a
    # placed buffer. The loads of its last net close the span.
    set chain {}
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      set inst [lindex $loads 0]
      if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] &&
          [$inst getPlacementStatus] eq "PLACED"} {
        lappend chain $inst
        set net [[$inst getFirstOutput] getNet]
        continue
      }
      foreach load $loads {
        set load_box [$load getBBox]
        set x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
        set west [expr {min($west, $x)}]
        set east [expr {max($east, $x)}]
      }
      break
    }

    foreach inst $chain {
      set width [[$inst getMaster] getWidth]
      lassign [$inst getLocation] x y
      set centre [expr {$x + $width / 2}]
      if {$centre < $west - $limit || $centre > $east + $limit} {
        set centre [expr {min(max($centre, $west), $east)}]
        set x [expr {min(max($centre - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "port chains: $moved buffers moved back toward their ports"
}
