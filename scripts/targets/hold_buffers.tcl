# ---------------------------------------------------------------------------
# hold_buffers.tcl : hold buffer area over standard-cell area
# ---------------------------------------------------------------------------
# repair_timing -hold names each buffer that it inserts "hold" and a number,
# at the top of the hierarchy. On the slice after placement and after the
# clock tree, every such instance is an HB4xp67 or a BUFx2. Names from
# synthesis carry their module path (u_complete.hold_entry), so the pattern
# below matches the inserted buffers only.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set copies [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [cell_class $master] {
    cell {
      set cell_area [expr {$cell_area + [area_um2 $master]}]
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + [area_um2 $master]}]
      }
    }
    macro {
      dict incr copies [$master getName]
    }
  }
}
record_count cell_area $cell_area
record_count hold_area $hold_area

set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : ""}]
report hold_buffers [format "%d buffers, %.1f of %.1f um2" $hold_count $hold_area $cell_area]
target hold_buffer_area [expr {$cell_area > 0 ? [percent $share] : ""}] [percent $limit(hold_buffer_area)] \
  [expr {$cell_area > 0 && $share < $limit(hold_buffer_area)}]

# Each partition counts once for every copy placed at the top
if {$level eq "illite_ioc"} {
  set chip_cell_area $cell_area
  set chip_hold_area $hold_area
  set parts [list [format "top %.1f of %.1f" $hold_area $cell_area]]
  set complete 1
  dict for {partition count} $copies {
    set counts [partition_counts $partition]
    if {![dict exists $counts cell_area] || ![dict exists $counts hold_area]} {
      check counts_$partition 0 "no cell areas for $partition"
      set complete 0
      continue
    }
    set chip_cell_area [expr {$chip_cell_area + $count * [dict get $counts cell_area]}]
    set chip_hold_area [expr {$chip_hold_area + $count * [dict get $counts hold_area]}]
    lappend parts [format "%s %d x %.1f of %.1f" $partition $count [dict get $counts hold_area] [dict get $counts cell_area]]
  }
  set chip_share [expr {$chip_cell_area > 0 ? 100.0 * $chip_hold_area / $chip_cell_area : 0}]
  report hold_buffers_chip "[join $parts {, }] um2"
  target hold_buffer_area_chip [expr {$complete && [dict size $copies] ? [percent $chip_share] : ""}] \
    [percent $limit(hold_buffer_area)] [expr {$chip_share < $limit(hold_buffer_area)}]
}
