# ---------------------------------------------------------------------------
# utilization.tcl : cells, taps and macros over the core area
# ---------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set used [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class $master]
  dict set used $class [expr {[dict get $used $class] + [area_um2 $master]}]
}
report areas [format "core %.1f, cells %.1f, taps %.1f, macros %.1f, fill and decap %.1f um2 (not counted)" \
  $core_area [dict get $used cell] [dict get $used tap] [dict get $used macro] [dict get $used fill]]

set utilization [expr {100.0 * ([dict get $used cell] + [dict get $used tap] + [dict get $used macro]) / $core_area}]
if {[info exists limit(utilization,$level)]} {
  set bound $limit(utilization,$level)
  target utilization [percent $utilization] [percent $bound] [expr {$utilization <= $bound}]
} else {
  report utilization "[percent $utilization] (no target at this level)"
}
