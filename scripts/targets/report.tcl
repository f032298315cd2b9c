# ---------------------------------------------------------------------------
# report.tcl : result lines, limits and cell classes
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
source scripts/targets/limits.tcl
array set stock_limit [array get limit]
if {[info exists ::env(TARGETS_SETTINGS)] && $::env(TARGETS_SETTINGS) ne ""} {
  source $::env(TARGETS_SETTINGS)
}
foreach key [array names limit] {
  if {![info exists stock_limit($key)]} {
    error "settings: limit($key) is no target of scripts/targets/limits.tcl"
  }
  if {$limit($key) > $stock_limit($key)} {
    error "settings: limit($key) is $limit($key), above the target's $stock_limit($key)"
  }
}

# ---------------------------------------------------------------------------
# Result lines
# ---------------------------------------------------------------------------
# An empty measurement is a failure, never a pass
proc target {name measured limit_text ok} {
  if {$measured eq ""} {
    set measured unmeasured
    set ok 0
  }
  puts "TARGET $name $measured $limit_text [expr {$ok ? "PASS" : "FAIL"}]"
}

proc report {name text} {
  puts "REPORT $name $text"
}

proc note {text} {
  puts "NOTE $text"
}

# Inputs and measurability, which fail the run as a target does
proc check {name ok text} {
  puts "CHECK $name [expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc percent {value} {
  format %.2f%% $value
}

# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------
# Fill and decap cells are CORE SPACER in the ASAP7 LEFs
proc cell_class {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch [$master getType] {
    CORE_WELLTAP { return tap }
    CORE_SPACER  { return fill }
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    return fill
  }
  return cell
}

proc area_um2 {master} {
  global master_area
  if {![info exists master_area($master)]} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master_area($master) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $master_area($master)
}

# ---------------------------------------------------------------------------
# Counts for the whole chip
# ---------------------------------------------------------------------------
# A partition's run writes its counts, and the top's run reads them back
proc record_count {name value} {
  if {[info exists ::env(TARGETS_COUNTS)] && $::env(TARGETS_COUNTS) ne ""} {
    set handle [open $::env(TARGETS_COUNTS) a]
    puts $handle "$name $value"
    close $handle
  }
}

proc partition_counts {level} {
  set path $::env(TARGETS_PARTITIONS)/$level.counts
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set counts [dict create]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set counts {*}$line
    }
  }
  close $handle
  return $counts
}
