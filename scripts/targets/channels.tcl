# ---------------------------------------------------------------------------
# channels.tcl : plain channels around the partitions of the top
# ---------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Partitions of the top
set boxes {}
set missing {}
foreach name {u_fabric u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    lappend missing $name
    continue
  }
  dict set boxes $name [$inst getBBox]
}

# Rows inside a box, to tell the top's own strips from a channel
proc rows_inside {left bottom right top} {
  set count 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMin] < $right && [$box xMax] > $left} {
      incr count
    }
  }
  return $count
}

# Gap from each partition to its nearest neighbour, or to the die edge, in
# each direction. A gap that holds rows is the top strip or the north row.
set channels {}
dict for {name box} $boxes {
  foreach direction {north south west east} {
    switch $direction {
      north { set edge [$die yMax] }
      south { set edge [$die yMin] }
      west  { set edge [$die xMin] }
      east  { set edge [$die xMax] }
    }
    set neighbour "$direction edge"
    dict for {other other_box} $boxes {
      if {$other eq $name} {
        continue
      }
      set x_overlap [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
      set y_overlap [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
      if {$direction eq "north" && $x_overlap && [$other_box yMin] >= [$box yMax] && [$other_box yMin] < $edge} {
        set edge [$other_box yMin]
        set neighbour $other
      } elseif {$direction eq "south" && $x_overlap && [$other_box yMax] <= [$box yMin] && [$other_box yMax] > $edge} {
        set edge [$other_box yMax]
        set neighbour $other
      } elseif {$direction eq "west" && $y_overlap && [$other_box xMax] <= [$box xMin] && [$other_box xMax] > $edge} {
        set edge [$other_box xMax]
        set neighbour $other
      } elseif {$direction eq "east" && $y_overlap && [$other_box xMin] >= [$box xMax] && [$other_box xMin] < $edge} {
        set edge [$other_box xMin]
        set neighbour $other
      }
    }
    switch $direction {
      north { set gap [expr {$edge - [$box yMax]}]; set area [list [$box xMin] [$box yMax] [$box xMax] $edge] }
      south { set gap [expr {[$box yMin] - $edge}]; set area [list [$box xMin] $edge [$box xMax] [$box yMin]] }
      west  { set gap [expr {[$box xMin] - $edge}]; set area [list $edge [$box yMin] [$box xMin] [$box yMax]] }
      east  { set gap [expr {$edge - [$box xMax]}]; set area [list [$box xMax] [$box yMin] $edge [$box yMax]] }
    }
    set pair "$name/$neighbour"
    if {[dict exists $boxes $neighbour] && [lsearch -exact [dict keys $boxes] $neighbour] < [lsearch -exact [dict keys $boxes] $name]} {
      continue
    }
    set rows [rows_inside {*}$area]
    if {$rows > 0} {
      note "$pair [microns $gap] um holds $rows rows of the top, not a plain channel"
      continue
    }
    lappend channels [list $pair $gap]
  }
}

set widest ""
set widest_name ""
foreach channel $channels {
  lassign $channel name gap
  report channel "$name [microns $gap] um"
  if {$widest eq "" || $gap > $widest} {
    set widest $gap
    set widest_name $name
  }
}
if {[llength $missing]} {
  check partitions 0 "not found at the top: [join $missing {, }]"
  set widest ""
}
target channels [expr {$widest eq "" ? "" : "[microns $widest]um"}] "[format %.3f $limit(channel)]um" \
  [expr {$widest ne "" && $widest <= round($limit(channel) * $dbu)}]
if {$widest ne ""} {
  note "widest channel: $widest_name"
}
