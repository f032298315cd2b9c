# ---------------------------------------------------------------------------
# channels.tcl : plain channels around the partition strips of the top
# ---------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Strips from north to south
set strips {}
set missing {}
foreach name {u_fabric u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    lappend missing $name
    continue
  }
  set box [$inst getBBox]
  lappend strips [list [$box yMax] $name $box]
}
set strips [lsort -integer -decreasing -index 0 $strips]

# Rows in a band, to tell the top strip from a channel
proc rows_between {bottom top} {
  set count 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
      incr count
    }
  }
  return $count
}

# Gaps to the die edges
set channels {}
if {[llength $strips]} {
  lassign [lindex $strips 0] top name box
  lappend channels [list "$name/north edge" [expr {[$die yMax] - [$box yMax]}]]
  lassign [lindex $strips end] top name box
  lappend channels [list "$name/south edge" [expr {[$box yMin] - [$die yMin]}]]
}
foreach strip $strips {
  lassign $strip top name box
  lappend channels [list "$name/west edge" [expr {[$box xMin] - [$die xMin]}]]
  lappend channels [list "$name/east edge" [expr {[$die xMax] - [$box xMax]}]]
}

# Gaps between neighbouring strips
for {set index 1} {$index < [llength $strips]} {incr index} {
  lassign [lindex $strips [expr {$index - 1}]] top upper_name upper_box
  lassign [lindex $strips $index] top lower_name lower_box
  set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
  set rows [rows_between [$lower_box yMax] [$upper_box yMin]]
  if {$upper_name eq "u_fabric" && $rows > 0} {
    note "$upper_name/$lower_name [microns $gap] um holds the top strip ($rows rows), not a plain channel"
    continue
  }
  lappend channels [list "$upper_name/$lower_name" $gap]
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
