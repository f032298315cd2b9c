# ---------------------------------------------------------------------------
# slvt.tcl : share of SLVT cells, for the level and the whole chip
# ---------------------------------------------------------------------------
set cells 0
set slvt 0
set copies [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [cell_class $master] {
    cell {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    macro {
      dict incr copies [$master getName]
    }
  }
}
record_count cells $cells
record_count slvt $slvt

set share [expr {$cells ? 100.0 * $slvt / $cells : ""}]
report slvt_cells "$slvt of $cells standard cells"
target slvt_share [expr {$cells ? [percent $share] : ""}] [percent $limit(slvt_share)] \
  [expr {$cells && $share <= $limit(slvt_share)}]

# Each partition counts once for every copy placed at the top
if {$level eq "illite_ioc"} {
  set chip_cells $cells
  set chip_slvt $slvt
  set parts [list "top $slvt of $cells"]
  set complete 1
  dict for {partition count} $copies {
    set counts [partition_counts $partition]
    if {![dict exists $counts cells] || ![dict exists $counts slvt]} {
      check counts_$partition 0 "no cell counts for $partition"
      set complete 0
      continue
    }
    set chip_cells [expr {$chip_cells + $count * [dict get $counts cells]}]
    set chip_slvt  [expr {$chip_slvt + $count * [dict get $counts slvt]}]
    lappend parts "$partition $count x [dict get $counts slvt] of [dict get $counts cells]"
  }
  set chip_share [expr {$chip_cells ? 100.0 * $chip_slvt / $chip_cells : 0}]
  report slvt_cells_chip "[join $parts {, }]"
  target slvt_share_chip [expr {$complete && [dict size $copies] ? [percent $chip_share] : ""}] \
    [percent $limit(slvt_share)] [expr {$chip_share <= $limit(slvt_share)}]
}
