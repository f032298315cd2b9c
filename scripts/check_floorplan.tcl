# ---------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets of one level
# ---------------------------------------------------------------------------
# openroad -exit -no_init scripts/check_floorplan.tcl, from the repository
# root, with LEVEL set. CHECK_DB names the database (default: the newest stage
# database of the level, none: settings and pin files only), and
# CHECK_SETTINGS a file sourced after the settings.

set level $::env(LEVEL)
source flow/config/$level.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  source $::env(CHECK_SETTINGS)
}

set passed 0
set failed 0
proc verdict {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS %-28s %s" $item $detail]
  } else {
    incr failed
    puts [format "FAIL %-28s %s" $item $detail]
  }
}
proc note {item detail} {
  puts [format "NOTE %-28s %s" $item $detail]
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set partition [expr {$level ne "illite_ioc"}]
array set target_utilization {ioc_slice 52.0 ioc_fabric 50.0}
set utilization_tolerance 2.0
set die_area_limit        111000.0
set channel_target        12.0
set top_strip_minimum     24.0
set grid_x                1.728
set grid_y                2.16
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
if {$partition} {
  set signal_top M6
  set supply_top M6
} else {
  set signal_top M7
  set supply_top M9
}

proc level_of {layer} {
  expr {[lsearch $::layer_order $layer] + 1}
}

# Lengths in um agree to the database's 1 nm
proc same {a b} {
  expr {abs($a - $b) < 0.0005}
}
proc on_grid {value step} {
  same [expr {round($value / $step) * $step}] $value
}
proc format_um {value} {
  format %.3f $value
}

# A setting of another level, read in an interpreter of its own
proc setting_of {other name} {
  global level settings_of
  if {$other eq $level} {
    upvar #0 $name value
    return [expr {[info exists value] ? $value : ""}]
  }
  if {![info exists settings_of($other)]} {
    set child [interp create]
    if {[catch {$child eval [list source flow/config/${other}_floorplan.tcl]} message]} {
      verdict 0 settings:read "flow/config/${other}_floorplan.tcl: $message"
    }
    set settings_of($other) $child
  }
  set child $settings_of($other)
  if {[$child eval [list info exists $name]]} {
    return [$child eval [list set $name]]
  }
  return ""
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
foreach {item layers limit} [list signal_layers $signal_layers $signal_top \
                                  clock_layers $clock_layers $signal_top \
                                  supply_layers $supply_layers $supply_top] {
  set top [lindex $layers end]
  if {$item eq "supply_layers"} {
    set ok [expr {$top eq $limit}]
  } else {
    set ok [expr {[level_of $top] >= 1 && [level_of $top] <= [level_of $limit]}]
  }
  verdict $ok settings:$item "top layer $top, target $limit"
}

set ok [expr {$socket_pin_layer eq "M5" && $dma_pin_layer eq "M7" && $partition_pin_layer eq "M5"}]
foreach layer [list $partition_pin_layer $line_pin_layer $side_pin_layer] {
  if {[level_of $layer] < 1 || [level_of $layer] > 6} {
    set ok 0
  }
}
verdict $ok settings:pin_layers "socket $socket_pin_layer, DMA $dma_pin_layer, partition $partition_pin_layer and $line_pin_layer, side $side_pin_layer"

# The top has no target of its own, so it holds both partitions' settings
foreach other {ioc_slice ioc_fabric} {
  if {$partition && $other ne $level} {
    continue
  }
  set value [setting_of $other utilization_target]
  set ok [expr {[string is double -strict $value] && $value == $target_utilization($other)}]
  verdict $ok settings:utilization_target "$other $value %, target $target_utilization($other) %"
}

if {$partition} {
  lassign $block_size($level) plan_width plan_height
} else {
  set plan_width  $top_die_width
  set plan_height $top_die_height
}
lassign $die_area die_left die_bottom die_right die_top
lassign $core_area core_left core_bottom core_right core_top
set ok [expr {[same $die_left 0] && [same $die_bottom 0] && [same $die_right $plan_width] && [same $die_top $plan_height]}]
verdict $ok settings:outline "die [format_um $die_right] x [format_um $die_top] um, plan [format_um $plan_width] x [format_um $plan_height] um"
set ok [expr {$core_left >= $die_left && $core_bottom >= $die_bottom && $core_right <= $die_right && $core_top <= $die_top &&
              $core_right > $core_left && $core_top > $core_bottom}]
verdict $ok settings:core "[format_um $core_left] [format_um $core_bottom] [format_um $core_right] [format_um $core_top] um, inside the die"

if {$level eq "ioc_slice"} {
  set ok [expr {$macro_orient_west eq "MY" && $macro_orient_east eq "R0"}]
  verdict $ok settings:macro_orient "west $macro_orient_west, east $macro_orient_east, target MY and R0"
  set ok [expr {$macro_halo_pin > 0 && $macro_halo_back > 0 && $macro_halo_inner > 0}]
  verdict $ok settings:macro_halo "pin side $macro_halo_pin, back $macro_halo_back, north and south $macro_halo_inner um"
}

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------
# Every level is sized against the same plan, so every level checks it
lassign $block_size(ioc_slice)  slice_size_x  slice_size_y
lassign $block_size(ioc_fabric) fabric_size_x fabric_size_y
lassign $block_origin(u_fabric) fabric_x fabric_y
set die_width  $top_die_width
set die_height $top_die_height

set ok [expr {[same $die_width [expr {2 * $die_height}]] && $die_width > $die_height}]
verdict $ok plan:outline "[format_um $die_width] x [format_um $die_height] um, target 2:1 with the long edge north"
set die_um2 [expr {$die_width * $die_height}]
verdict [expr {$die_um2 <= $die_area_limit}] plan:die_area "[format %.0f $die_um2] um2, at most [format %.0f $die_area_limit]"

# Slice columns, west to east on the south edge
set ok 1
set columns {}
set channels {}
set east_of_last 0.0
foreach index {0 1 2 3} {
  lassign $block_origin(u_slice$index) x y
  lappend columns "[format_um $x] [format_um $y]"
  if {![same $y 0] || $x < $east_of_last - 0.0005} {
    set ok 0
  }
  lappend channels [expr {$x - $east_of_last}]
  set east_of_last [expr {$x + $slice_size_x}]
}
lappend channels [expr {$die_width - $east_of_last}]
verdict $ok plan:columns "slice origins [join $columns {, }] um, west to east, flush with the south edge"

set fabric_ends [list $fabric_x [expr {$die_width - $fabric_x - $fabric_size_x}]]
set ok 1
foreach channel [concat $channels $fabric_ends] {
  if {$channel < -0.0005 || $channel > $channel_target + 0.0005} {
    set ok 0
  }
}
verdict $ok plan:channels "columns [join [lmap channel $channels {format_um $channel}] { / }] um west to east, fabric ends [join [lmap channel $fabric_ends {format_um $channel}] { / }] um, at most $channel_target"

set off_grid {}
foreach name [lsort [array names block_origin]] {
  lassign $block_origin($name) x y
  if {![on_grid $x $grid_x] || ![on_grid $y $grid_y]} {
    lappend off_grid "$name ([format_um $x] [format_um $y])"
  }
}
verdict [expr {[llength $off_grid] == 0}] plan:grid "[llength $off_grid] origins off the $grid_x x $grid_y um grid [join $off_grid {, }]"

# Top strip, fabric and north row from south to north
set top_strip [expr {$fabric_y - $slice_size_y}]
verdict [expr {$top_strip >= $top_strip_minimum - 0.0005}] plan:top_strip "[format_um $top_strip] um between the slices and the fabric, at least $top_strip_minimum"
set fabric_top [expr {$fabric_y + $fabric_size_y}]
set north_row [expr {$die_height - $fabric_top}]
set ok [expr {$fabric_y > $slice_size_y && [same $north_row $north_row_height] && $north_row > 0}]
verdict $ok plan:fabric "fabric from [format_um $fabric_y] to [format_um $fabric_top] um, north row [format_um $north_row] um (plan $north_row_height)"

lassign $top_strip_band strip_low strip_high
lassign $north_row_band row_low row_high
set ok [expr {$strip_low >= $slice_size_y && $strip_high <= $fabric_y && $strip_high > $strip_low &&
              $row_low >= $fabric_top && $row_high <= $die_height + 0.0005 && $row_high > $row_low}]
verdict $ok plan:row_bands "top strip [format_um $strip_low] to [format_um $strip_high] um, north row [format_um $row_low] to [format_um $row_high] um"

# Each slice instance sees the same landing points only if the pitch
# divides the column step, and the fabric shares slice 0's phase.
set steps {}
set ok 1
for {set index 1} {$index < 4} {incr index} {
  set step [expr {[lindex $block_origin(u_slice$index) 0] - [lindex $block_origin(u_slice[expr {$index - 1}]) 0]}]
  lappend steps [format_um $step]
  set count [expr {$step / $landing_pitch}]
  if {![same [expr {round($count) * $landing_pitch}] $step]} {
    set ok 0
  }
}
set phase [expr {$fabric_x - [lindex $block_origin(u_slice0) 0]}]
if {![on_grid $phase $landing_pitch]} {
  set ok 0
}
verdict $ok plan:landing "pitch $landing_pitch um, column steps [join $steps { / }] um, fabric [format_um $phase] um from slice 0"

# ---------------------------------------------------------------------------
# Pin files
# ---------------------------------------------------------------------------
# Each file as a dict: name to {edge layer position}
proc read_pins {path edge_default} {
  if {![file readable $path]} {
    verdict 0 pins:files "$path not found"
    return {}
  }
  set rows {}
  set unparsed {}
  set repeated {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] == 4 && $edge_default ne ""} {
      lassign $fields name layer position
      set edge $edge_default
    } elseif {[llength $fields] == 5 && $edge_default eq ""} {
      lassign $fields name edge layer position
    } else {
      lappend unparsed $line
      continue
    }
    if {$edge ni {north south west east} || [level_of $layer] < 1 || ![string is double -strict $position]} {
      lappend unparsed $line
      continue
    }
    if {[dict exists $rows $name]} {
      lappend repeated $name
    }
    dict set rows $name [list $edge $layer $position]
  }
  close $handle
  set ok [expr {[llength $unparsed] == 0 && [llength $repeated] == 0 && [dict size $rows] > 0}]
  verdict $ok pins:files "$path: [dict size $rows] pins, [llength $unparsed] lines not read [lrange $unparsed 0 1], [llength $repeated] repeated [lrange $repeated 0 1]"
  return $rows
}

set pin_plan(ioc_slice)  [read_pins flow/pins/ioc_slice.csv {}]
set pin_plan(ioc_fabric) [read_pins flow/pins/ioc_fabric.csv {}]
set pin_plan(illite_ioc) [dict merge [read_pins flow/pins/north_order.csv north] [read_pins flow/pins/illite_ioc.csv {}]]

# A bad case may move pins: a list of level, pin, field and value
if {[info exists pin_changes]} {
  foreach {other name field value} $pin_changes {
    set row [dict get $pin_plan($other) $name]
    lset row [lsearch {edge layer position} $field] $value
    dict set pin_plan($other) $name $row
  }
}

# Bits of each port in a pin file
proc port_widths {plan} {
  set widths {}
  foreach name [dict keys $plan] {
    regexp {^(\w+)} $name -> port
    dict incr widths $port
  }
  return $widths
}
set slice_widths  [port_widths $pin_plan(ioc_slice)]
set fabric_widths [port_widths $pin_plan(ioc_fabric)]
set slice_chains  [expr {[dict exists $slice_widths scan_in] ? [dict get $slice_widths scan_in] : 0}]
set fabric_chains [expr {[dict exists $fabric_widths scan_in] ? [dict get $fabric_widths scan_in] : 0}]

# The fabric pin that serves slice pin NAME of slice INDEX: slc_PORT or PORT
# of four times the slice's width, one slice after another
proc fabric_pin_of {name index} {
  global slice_widths fabric_widths
  if {![regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> port bit]} {
    return ""
  }
  if {$bit eq ""} {
    set bit 0
  }
  set width [dict get $slice_widths $port]
  foreach candidate [list slc_$port $port] {
    if {[dict exists $fabric_widths $candidate] && [dict get $fabric_widths $candidate] == 4 * $width} {
      return "$candidate\[[expr {$index * $width + $bit}]\]"
    }
  }
  return ""
}

# Slice north pins against the fabric's south pins, for every slice
set served {}
foreach index {0 1 2 3} {
  set slice_x [lindex $block_origin(u_slice$index) 0]
  set matched 0
  set apart {}
  set unserved 0
  dict for {name row} $pin_plan(ioc_slice) {
    lassign $row edge layer position
    if {$edge ne "north"} {
      continue
    }
    set fabric_name [fabric_pin_of $name $index]
    if {$fabric_name eq ""} {
      incr unserved
      continue
    }
    dict set served $fabric_name 1
    if {![dict exists $pin_plan(ioc_fabric) $fabric_name]} {
      lappend apart "$fabric_name missing"
      continue
    }
    lassign [dict get $pin_plan(ioc_fabric) $fabric_name] fabric_edge fabric_layer fabric_position
    if {$fabric_edge ne "south" || $fabric_layer ne $layer || ![same [expr {$slice_x + $position}] [expr {$fabric_x + $fabric_position}]]} {
      lappend apart "$name:$fabric_name"
    }
    incr matched
  }
  set ok [expr {$matched > 0 && [llength $apart] == 0}]
  verdict $ok pins:slice_fabric "u_slice$index [expr {$matched - [llength $apart]}] of $matched north pins under the fabric's south pin at the same x and layer, $unserved from the top strip [lrange $apart 0 3]"
}

set orphans {}
dict for {name row} $pin_plan(ioc_fabric) {
  if {[lindex $row 0] eq "south" && [regexp {^(slc_\w+|slice_up)\[} $name] && ![dict exists $served $name]} {
    lappend orphans $name
  }
}
verdict [expr {[llength $orphans] == 0}] pins:fabric_south "[llength $orphans] slice pins of the fabric's south edge with no slice pin [lrange $orphans 0 3]"

# Socket pins of the fabric under the top's, at the same x and layer
if {$level ne "ioc_slice"} {
  set checked 0
  set apart {}
  dict for {name row} $pin_plan(illite_ioc) {
    if {![string match skt* $name]} {
      continue
    }
    incr checked
    lassign $row edge layer position
    if {![dict exists $pin_plan(ioc_fabric) $name]} {
      lappend apart "$name missing"
      continue
    }
    lassign [dict get $pin_plan(ioc_fabric) $name] fabric_edge fabric_layer fabric_position
    if {$edge ne "north" || $fabric_edge ne "north" || $fabric_layer ne $layer ||
        ![same [expr {$fabric_x + $fabric_position}] $position]} {
      lappend apart $name
    }
  }
  set ok [expr {$checked > 0 && [llength $apart] == 0}]
  verdict $ok pins:fabric_north "[llength $apart] of $checked socket pins of the top not over the fabric's pin of the same x and layer [lrange $apart 0 3]"
}

# Scan and test pins of the slice in the room above its first west macro
if {$level ne "ioc_fabric"} {
  set room_floor [expr {$slice_size_y - [setting_of ioc_slice macro_north_gap]}]
  set half_width 0.012
  set count 0
  set outside {}
  dict for {name row} $pin_plan(ioc_slice) {
    if {![regexp {^(scan_|test_mode$)} $name]} {
      continue
    }
    incr count
    lassign $row edge layer position
    if {$edge ne "west" || $position - $half_width < $room_floor - 0.0005 || $position > $slice_size_y} {
      lappend outside "$name:$edge:$position"
    }
  }
  set ok [expr {$count > 0 && [llength $outside] == 0}]
  verdict $ok pins:slice_scan "[llength $outside] of $count scan and test pins off the west edge above [format_um $room_floor] um [lrange $outside 0 3]"
}

# Chain ports: the fabric's east half and slices 2 and 3 leave on the east
# edge, every other chain, scan_en, test_mode and the ring on the west edge
proc chain_edge {name first_east last_east} {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> way bit]} {
    return [expr {$bit >= $first_east && $bit <= $last_east ? "east" : "west"}]
  }
  return west
}

if {$level ne "ioc_slice"} {
  set count 0
  set wrong {}
  dict for {name row} $pin_plan(ioc_fabric) {
    if {[regexp {^(scan_|test_mode$)} $name]} {
      incr count
      if {[lindex $row 0] ne [chain_edge $name [expr {$fabric_chains / 2}] [expr {$fabric_chains - 1}]]} {
        lappend wrong "$name:[lindex $row 0]"
      }
    }
  }
  set ok [expr {$fabric_chains > 0 && [llength $wrong] == 0}]
  verdict $ok pins:fabric_chains "[llength $wrong] of $count scan pins of the fabric on the wrong side, chains [expr {$fabric_chains / 2}] to [expr {$fabric_chains - 1}] east [lrange $wrong 0 3]"
}

if {!$partition} {
  set count 0
  set wrong {}
  set slice_first [expr {2 * $slice_chains}]
  set slice_last  [expr {4 * $slice_chains - 1}]
  set fabric_first [expr {4 * $slice_chains + $fabric_chains / 2}]
  set fabric_last  [expr {4 * $slice_chains + $fabric_chains - 1}]
  dict for {name row} $pin_plan(illite_ioc) {
    if {![regexp {^(scan_|test_mode$|ring_)} $name]} {
      continue
    }
    incr count
    set edge [chain_edge $name $slice_first $slice_last]
    if {$edge eq "west"} {
      set edge [chain_edge $name $fabric_first $fabric_last]
    }
    if {[lindex $row 0] ne $edge} {
      lappend wrong "$name:[lindex $row 0]"
    }
  }
  set ok [expr {$slice_chains > 0 && [llength $wrong] == 0}]
  verdict $ok pins:top_chains "[llength $wrong] of $count scan and ring ports on the wrong side, chains $slice_first to $slice_last and $fabric_first to $fabric_last east [lrange $wrong 0 3]"
}

# Every other pin of this level on its edge
proc planned_edge {name} {
  global level
  switch $level {
    illite_ioc { return north }
    ioc_slice  { return north }
    ioc_fabric { return [expr {[string match skt* $name] ? "north" : "south"}] }
  }
}
set wrong {}
set counts {}
dict for {name row} $pin_plan($level) {
  lassign $row edge layer position
  dict incr counts "$edge $layer"
  if {[regexp {^(scan_|test_mode$|ring_)} $name]} {
    continue
  }
  if {$edge ne [planned_edge $name] || [level_of $layer] > [level_of $signal_top]} {
    lappend wrong "$name:$edge:$layer"
  }
}
verdict [expr {[llength $wrong] == 0}] pins:edges "[llength $wrong] of $level on the wrong edge or above $signal_top [lrange $wrong 0 3]; [join [lmap {key value} $counts {list $key $value}] {, }]"

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
set stages {floorplan scan pdn gpl place cts route final}
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
} else {
  set database ""
  set newest 0
  foreach stage $stages {
    set path build/$level/$stage/$stage.odb
    if {[file exists $path] && [file mtime $path] >= $newest} {
      set database $path
      set newest [file mtime $path]
    }
  }
}
if {$database eq "none"} {
  note database "settings and pin files only, no database read"
  puts "floorplan check $level on settings only: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}
if {$database eq "" || ![file exists $database]} {
  verdict 0 database "no database for $level ($database)"
  puts "floorplan check $level: $passed passed, $failed failed"
  exit 1
}
set stage [file rootname [file tail $database]]
if {$stage ni $stages} {
  set stage floorplan
  note database "stage of $database unknown, judged as a floorplan"
}
set placed  [expr {[lsearch $stages $stage] >= [lsearch $stages place]}]
set gridded [expr {[lsearch $stages $stage] >= [lsearch $stages pdn]}]
verdict 1 database "$database"

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
proc um {value} {
  expr {int(round($value * $::dbu))}
}
proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlaps {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  expr {$a_right > $b_left && $a_left < $b_right && $a_top > $b_bottom && $a_bottom < $b_top}
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set ok [expr {[$die xMin] == [um [lindex $die_area 0]] && [$die yMin] == [um [lindex $die_area 1]] &&
              [$die xMax] == [um [lindex $die_area 2]] && [$die yMax] == [um [lindex $die_area 3]]}]
verdict $ok outline:die "[microns [$die dx]] x [microns [$die dy]] um"
set ok [expr {[$core xMin] == [um [lindex $core_area 0]] && [$core yMin] == [um [lindex $core_area 1]] &&
              [$core xMax] == [um [lindex $core_area 2]] && [$core yMax] == [um [lindex $core_area 3]]}]
verdict $ok outline:core "[microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
if {$level eq "ioc_slice"} {
  set target $target_utilization($level)
  if {$placed} {
    # Core height at which this database would meet the target exactly
    set height [expr {$cell_area / ($target / 100.0) / [$core dx] / $dbu}]
    set ok [expr {abs($utilization - $target) <= $utilization_tolerance}]
    verdict $ok outline:utilization "[format %.1f $utilization] %, target $target +- $utilization_tolerance, [format %.2f $height] um of core height for the target"
  } else {
    set ok [expr {$utilization <= $target + $utilization_tolerance}]
    verdict $ok outline:utilization "[format %.1f $utilization] % before repair, at most [expr {$target + $utilization_tolerance}]"
  }
} elseif {$level eq "ioc_fabric"} {
  # The fabric is sized by its crossbar cut, so its target is a ceiling only
  set target $target_utilization($level)
  verdict [expr {$utilization <= $target}] outline:utilization "[format %.1f $utilization] %, at most $target"
} else {
  note outline:utilization "[format %.1f $utilization] %, set by the outline"
}

# ---------------------------------------------------------------------------
# Slice macros and keep-outs
# ---------------------------------------------------------------------------
# Mean x of a macro's signal pins, in database units
proc pin_centre_x {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  expr {$count > 0 ? $sum / $count : "none"}
}

if {$level eq "ioc_slice"} {
  verdict [expr {[llength $macros] == 6}] macros:count "[llength $macros] macros, six are planned"
  set site_step [um 0.432]
  set row_height [um 0.27]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]

    # Against the west or the east core edge, within one placement step
    set west_gap [expr {[$box xMin] - [$core xMin]}]
    set east_gap [expr {[$core xMax] - [$box xMax]}]
    set west [expr {$west_gap < $east_gap}]
    set gap [expr {$west ? $west_gap : $east_gap}]
    set side [expr {$west ? "west" : "east"}]
    verdict [expr {$gap >= 0 && $gap < $site_step}] macros:edge "$name [microns $gap] um from the $side core edge"

    set facing [expr {$west ? "MY" : "R0"}]
    set pins_x [pin_centre_x $inst]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pins_inward [expr {$pins_x ne "none" && ($west ? $pins_x > $centre : $pins_x < $centre)}]
    verdict [expr {$orient eq $facing && $pins_inward}] macros:orientation \
      "$name $orient on the $side edge, target $facing, pins [expr {$pins_inward ? "face" : "do not face"}] the logic"

    set status [$inst getPlacementStatus]
    verdict [expr {$status in {FIRM LOCKED COVER}}] macros:fixed "$name $status"

    # Rows keep clear of the halo and resume beyond it on the pin side
    set pin_halo [um $macro_halo_pin]
    set back_halo [um $macro_halo_back]
    set halo_west [expr {$west ? $back_halo : $pin_halo}]
    set halo_east [expr {$west ? $pin_halo : $back_halo}]
    set keep [list [expr {[$box xMin] - $halo_west}] [expr {[$box yMin] - [um $macro_halo_inner]}] \
                   [expr {[$box xMax] + $halo_east}] [expr {[$box yMax] + [um $macro_halo_inner]}]]
    set inside 0
    set pin_side_gap 1e9
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[overlaps [corners $row_box] $keep]} {
        incr inside
      }
      if {[$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
        if {$west && [$row_box xMin] >= [$box xMax]} {
          set pin_side_gap [expr {min($pin_side_gap, [$row_box xMin] - [$box xMax])}]
        } elseif {!$west && [$row_box xMax] <= [$box xMin]} {
          set pin_side_gap [expr {min($pin_side_gap, [$box xMin] - [$row_box xMax])}]
        }
      }
    }
    set ok [expr {$inside == 0 && $pin_side_gap >= $pin_halo && $pin_side_gap < $pin_halo + $site_step}]
    set shown [expr {$pin_side_gap == 1e9 ? "no row" : "[microns $pin_side_gap] um"}]
    verdict $ok keepout:halo "$name $inside rows inside the halo, rows resume $shown from the pin side (halo $macro_halo_pin)"
    set keepout($name) $keep
  }

  set overlapping {}
  for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
      set a [lindex $macros $first]
      set b [lindex $macros $second]
      if {[overlaps [corners [$a getBBox]] [corners [$b getBBox]]]} {
        lappend overlapping "[$a getName]:[$b getName]"
      }
    }
  }
  verdict [expr {[llength $overlapping] == 0}] macros:overlap "[llength $overlapping] overlapping pairs [lrange $overlapping 0 1]"

  # Scan pins clear of the first west macro's M4 obstruction
  set highest_west 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
      set highest_west [expr {max($highest_west, [$box yMax])}]
    }
  }
  set below {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(scan_|test_mode$)} [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[$pin_box yMin] < $highest_west} {
          lappend below "[$bterm getName]:[microns [$pin_box yMin]]"
        }
      }
    }
  }
  verdict [expr {[llength $below] == 0}] macros:scan_room "[llength $below] scan pins below the top of the first west macro at [microns $highest_west] um [lrange $below 0 3]"

  # Global placement leaves cells off the rows, so only legal places are judged
  if {$placed} {
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      foreach name [array names keepout] {
        if {[overlaps [corners $cell] $keepout($name)]} {
          incr intruders
        }
      }
    }
    verdict [expr {$intruders == 0}] keepout:cells "$intruders cells inside a macro or its halo"
  } else {
    note keepout:cells "cells of $stage.odb are not legalized yet"
  }
}

if {$level eq "ioc_fabric"} {
  verdict [expr {[llength $macros] == 0}] macros:count "[llength $macros] macros, none are planned"
}

# ---------------------------------------------------------------------------
# Partitions and rows at the top
# ---------------------------------------------------------------------------
if {!$partition} {
  set boxes {}
  foreach name $block_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      verdict 0 partitions:place "$name not found"
      continue
    }
    lassign [$inst getLocation] x y
    lassign $block_origin($name) plan_x plan_y
    set master [$inst getMaster]
    lassign $block_size([$master getName]) plan_width plan_height
    set ok [expr {$x == [um $plan_x] && $y == [um $plan_y] && [$inst getOrient] eq $block_orient &&
                  [$inst getPlacementStatus] in {FIRM LOCKED} &&
                  [$master getWidth] == [um $plan_width] && [$master getHeight] == [um $plan_height]}]
    verdict $ok partitions:place "$name [microns [$master getWidth]] x [microns [$master getHeight]] um at [microns $x] [microns $y] [$inst getOrient], planned $plan_width x $plan_height at $plan_x $plan_y $block_orient"
    lappend boxes $name [corners [$inst getBBox]]
  }

  set in_strip 0
  set in_north 0
  set stray {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set band ""
    if {[$row_box yMin] >= [um $strip_low] && [$row_box yMax] <= [um $strip_high]} {
      set band strip
      incr in_strip
    } elseif {[$row_box yMin] >= [um $row_low] && [$row_box yMax] <= [um $row_high]} {
      set band north
      incr in_north
    }
    set over ""
    foreach {name box} $boxes {
      if {[overlaps [corners $row_box] $box]} {
        set over $name
      }
    }
    if {$band eq "" || $over ne ""} {
      lappend stray "[$row getName]:[microns [$row_box yMin]]:$over"
    }
  }
  set ok [expr {$in_strip > 0 && $in_north > 0 && [llength $stray] == 0}]
  verdict $ok rows:bands "$in_strip rows in the top strip, $in_north in the north row, [llength $stray] elsewhere or over a partition [lrange $stray 0 3]"
}

# ---------------------------------------------------------------------------
# Pins in the database
# ---------------------------------------------------------------------------
set plan $pin_plan($level)
set misplaced {}
set unplanned {}
set too_high {}
set found {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  dict set found $name 1
  set bpins [$bterm getBPins]
  if {![dict exists $plan $name]} {
    lappend unplanned $name
    continue
  }
  if {[llength $bpins] != 1} {
    lappend misplaced "$name:[llength $bpins]_pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set edge inside
    set position 0
  }
  lassign [dict get $plan $name] plan_edge plan_layer plan_position
  if {$edge ne $plan_edge || $layer ne $plan_layer || abs($position - [um $plan_position]) > 1} {
    lappend misplaced "$name:$edge:$layer:[microns $position]"
  }
  if {[level_of $layer] > [level_of $signal_top]} {
    lappend too_high "$name:$layer"
  }
}
set absent {}
foreach name [dict keys $plan] {
  if {![dict exists $found $name]} {
    lappend absent $name
  }
}
set ok [expr {[dict size $found] > 0 && [llength $misplaced] == 0 && [llength $unplanned] == 0 && [llength $absent] == 0}]
verdict $ok pins:placed "[dict size $found] ports, [llength $misplaced] away from the edge, layer or place of the pin files [lrange $misplaced 0 2], [llength $unplanned] not in them [lrange $unplanned 0 2], [llength $absent] of them not ports [lrange $absent 0 2]"
verdict [expr {[llength $too_high] == 0}] pins:layers "[llength $too_high] above $signal_top [lrange $too_high 0 3]"

# At the top, partition pins of one net meet at the same x and layer
proc iterm_shape {iterm} {
  set box [$iterm getBBox]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne "NULL"} {
        set layer [[$geometry getTechLayer] getName]
      }
    }
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] $layer
}

if {!$partition} {
  set fabric [$block findInst u_fabric]
  set checked 0
  set apart {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match skt* $name] || $fabric eq "NULL"} {
      continue
    }
    incr checked
    set top_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set top_x [expr {([$top_box xMin] + [$top_box xMax]) / 2}]
    set top_layer [[$top_box getTechLayer] getName]
    set iterm [$fabric findITerm $name]
    if {$iterm eq "NULL"} {
      lappend apart "$name:missing"
      continue
    }
    lassign [iterm_shape $iterm] fabric_pin_x fabric_pin_layer
    if {$fabric_pin_x != $top_x || $fabric_pin_layer ne $top_layer} {
      lappend apart $name
    }
  }
  verdict [expr {$checked > 0 && [llength $apart] == 0}] pins:landed "[llength $apart] of $checked socket ports not over the fabric pin of the same name [lrange $apart 0 3]"

  foreach index {0 1 2 3} {
    set slice [$block findInst u_slice$index]
    set checked 0
    set apart {}
    if {$slice ne "NULL" && $fabric ne "NULL"} {
      foreach iterm [$slice getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![dict exists $pin_plan(ioc_slice) $name] || [fabric_pin_of $name $index] eq ""} {
          continue
        }
        incr checked
        set other [$fabric findITerm [fabric_pin_of $name $index]]
        if {$other eq "NULL"} {
          lappend apart "$name:missing"
          continue
        }
        lassign [iterm_shape $iterm] slice_pin_x slice_pin_layer
        lassign [iterm_shape $other] fabric_pin_x fabric_pin_layer
        if {$slice_pin_x != $fabric_pin_x || $slice_pin_layer ne $fabric_pin_layer} {
          lappend apart $name
        }
      }
    }
    verdict [expr {$checked > 0 && [llength $apart] == 0}] pins:slice_landed "u_slice$index [llength $apart] of $checked pins not under the fabric pin that serves them [lrange $apart 0 3]"
  }
}

# ---------------------------------------------------------------------------
# Routing layers and supply
# ---------------------------------------------------------------------------
set stored [$block getMaxRoutingLayer]
if {$stored > 0} {
  verdict [expr {$stored <= [level_of $signal_top]}] routing:database "maximum routing layer M$stored, target $signal_top"
} else {
  note routing:database "no routing layers stored yet in $stage.odb"
}

# Landing points of one net over a partition, in its own coordinates
proc landing_points {net_name origin_x width} {
  global landing_offset landing_pitch landing_width
  set first $landing_offset
  if {$net_name eq "VSS"} {
    set first [expr {$landing_offset + $landing_pitch / 2}]
  }
  set points {}
  for {set x $first} {$x < $origin_x + $width} {set x [expr {$x + $landing_pitch}]} {
    set local [expr {$x - $origin_x}]
    if {$local - $landing_width / 2 > 0 && $local + $landing_width / 2 < $width} {
      lappend points [um $local]
    }
  }
  return $points
}

if {$gridded} {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      verdict 0 supply:$net_name "no net"
      continue
    }
    set highest 0
    set m7_centres {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer_name [[$wire getTechLayer] getName]
        set highest [expr {max($highest, [level_of $layer_name])}]
        if {$layer_name eq "M7"} {
          lappend m7_centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
      }
    }
    verdict [expr {$highest == [level_of $supply_top]}] supply:$net_name "grid reaches M$highest, target $supply_top"

    if {$partition} {
      set instance [expr {$level eq "ioc_slice" ? "u_slice0" : "u_fabric"}]
      set points [landing_points $net_name [lindex $block_origin($instance) 0] [lindex $block_size($level) 0]]
      set bterm [$block findBTerm $net_name]
      set count 0
      set off {}
      set covered {}
      if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            incr count
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            dict set covered $x 1
            if {[[$box getTechLayer] getName] ne $supply_top || $x ni $points} {
              lappend off "[[$box getTechLayer] getName]:[microns $x]"
            }
          }
        }
      }
      set missed 0
      foreach x $points {
        if {![dict exists $covered $x]} {
          incr missed
        }
      }
      set ok [expr {$count > 0 && [llength $off] == 0 && $missed == 0}]
      verdict $ok supply:${net_name}_pins "$count pins on $supply_top, [llength $off] off the [llength $points] landing points [lrange $off 0 2], $missed points without a pin"
    } else {
      set missed {}
      foreach name $block_instances {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        lassign $block_origin($name) origin_x
        foreach x [landing_points $net_name $origin_x [lindex $block_size([[$inst getMaster] getName]) 0]] {
          if {[expr {$x + [um $origin_x]}] ni $m7_centres} {
            lappend missed "$name:[microns $x]"
          }
        }
      }
      verdict [expr {[llength $missed] == 0}] supply:${net_name}_landing "[llength $missed] landing points over the partitions without an M7 strap [lrange $missed 0 3]"
    }
  }
} else {
  note supply "$stage.odb is from before the grid"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Buffers and inverters are looked through, and every other cell ends a search
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and scan output ports that a net reaches through repeaters
proc chain_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend sinks $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend sinks $iterm
        } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
          lappend next [output_net $inst]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Port at the root of a flop's clock, through repeaters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[is_repeater $driver]} {
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return [$driver getName]
    }
  }
  return none
}

set chains 0
set chain_faults {}
set chain_lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in(\[(\d+)\])?$} [$bterm getName] -> bracket bit] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set sinks [chain_sinks [$bterm getNet]]
  if {[llength $sinks] == 0} {
    continue
  }
  incr chains
  set length 0
  set roots {}
  set end ""
  set visited {}
  while {1} {
    if {[llength $sinks] != 1} {
      lappend chain_faults "[$bterm getName] forks or stops after $length flops"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match "*dbBTerm*" $sink]} {
      set end [$sink getName]
      break
    }
    set flop [$sink getInst]
    if {[dict exists $visited [$flop getName]]} {
      lappend chain_faults "[$bterm getName] loops at [$flop getName]"
      break
    }
    dict set visited [$flop getName] 1
    incr length
    dict set roots [clock_root $flop] 1
    set sinks [chain_sinks [output_net $flop]]
  }
  lappend chain_lengths $length
  if {$end ne "" && [string map {scan_out scan_in} $end] ne [$bterm getName]} {
    lappend chain_faults "[$bterm getName] ends on $end"
  }
  if {[dict size $roots] > 1} {
    lappend chain_faults "[$bterm getName] crosses clock domains [dict keys $roots]"
  }
}
if {$chains == 0} {
  if {$placed} {
    verdict 0 scan:chains "no chain stitched in a placed database"
  } else {
    note scan:chains "no chain stitched yet in $stage.odb"
  }
} else {
  set lengths [lsort -integer $chain_lengths]
  verdict [expr {[llength $chain_faults] == 0}] scan:chains \
    "$chains chains of [lindex $lengths 0] to [lindex $lengths end] flops [lrange $chain_faults 0 3]"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts "floorplan check $level on $stage.odb: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
