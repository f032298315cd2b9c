# ---------------------------------------------------------------------------
# moved.tcl : cells moved by the B0 ECO against A0
# ---------------------------------------------------------------------------
source scripts/targets/report.tcl

set limit(moved_share) 3.0
if {[info exists ::env(CHECK_MOVED_LIMIT)]} {
  set limit(moved_share) $::env(CHECK_MOVED_LIMIT)
}

proc open_block {name path} {
  if {![file exists $path]} {
    check $name 0 "$path is missing"
    exit 1
  }
  check $name 1 $path
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set a0 [open_block a0_database $::env(CHECK_A0_DB)]
set b0 [open_block b0_database $::env(CHECK_B0_DB)]

# ---------------------------------------------------------------------------
# A0 cells against their B0 places
# ---------------------------------------------------------------------------
# Fill is placed afresh and taps never move, so only logic cells, flops and
# macros count. A removed cell counts as moved.
set placed 0
set moved 0
set held_moved {}
foreach inst [$a0 getInsts] {
  set master [$inst getMaster]
  set class [cell_class $master]
  if {$class ni {cell macro} || ![$inst isPlaced]} {
    continue
  }
  incr placed
  set twin [$b0 findInst [$inst getName]]
  if {$twin ne "NULL" && [$twin getLocation] eq [$inst getLocation] && [$twin getOrient] eq [$inst getOrient]} {
    continue
  }
  incr moved
  if {$class eq "macro" || [$master isSequential]} {
    lappend held_moved [$inst getName]
  }
}

set share [expr {$placed ? 100.0 * $moved / $placed : ""}]
report moved_cells "$moved of $placed placed cells of A0"
target moved_share [expr {$placed ? [percent $share] : ""}] [percent $limit(moved_share)] \
  [expr {$placed && $share <= $limit(moved_share)}]
target held_cells_moved [llength $held_moved] 0 [expr {[llength $held_moved] == 0}]
foreach name [lrange $held_moved 0 9] {
  note "flop or macro moved: $name"
}
puts "SESSION done"
