# ---------------------------------------------------------------------------
# targets.tcl : floorplan and cell-mix targets of one database
# ---------------------------------------------------------------------------
set level $::env(LEVEL)
source scripts/targets/report.tcl

set database $::env(TARGETS_DB)
if {![file exists $database]} {
  check database 0 "$database is missing"
  exit 1
}
check database 1 $database
read_db $database
set block [ord::get_db_block]

foreach target_check $::env(TARGETS_CHECKS) {
  source scripts/targets/$target_check.tcl
}
puts "SESSION done"
