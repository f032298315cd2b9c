# ---------------------------------------------------------------------------
# cut_use.tcl : global-route use across a vertical cut
# ---------------------------------------------------------------------------
# openroad -exit -no_init scripts/targets/cut_use.tcl with CUT_DB (a database
# with global routes), CUT_X (um) and CUT_Y (bottom and top in um). Counts
# the nets whose horizontal guides cross the cut line inside the band, layer
# by layer, against the layer's tracks in the band.
foreach name {CUT_DB CUT_X CUT_Y} {
  if {![info exists ::env($name)]} {
    puts "FAIL cut_use: $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [expr {[info exists ::env(CUT_LEFS)] ? $::env(CUT_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_db $::env(CUT_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set cut   [expr {round($::env(CUT_X) * $dbu)}]
lassign $::env(CUT_Y) low high
set low  [expr {round($low * $dbu)}]
set high [expr {round($high * $dbu)}]

# Nets crossing, by layer
set crossings {}
set guided 0
foreach net [$block getNets] {
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} {
      continue
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] < $cut && [$box xMax] > $cut && $middle >= $low && $middle <= $high} {
      dict set layers $layer 1
    }
    incr guided
  }
  foreach layer [dict keys $layers] {
    dict incr crossings $layer
  }
}
if {$guided == 0} {
  puts "FAIL cut_use: [file tail $::env(CUT_DB)] holds no global-route guides"
  exit 1
}

# Tracks in the band
set total_nets 0
set total_tracks 0
foreach layer_name {M2 M4 M6} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks 0
  if {$grid ne "NULL"} {
    foreach y [$grid getGridY] {
      if {$y >= $low && $y <= $high} {
        incr tracks
      }
    }
  }
  set nets [expr {[dict exists $crossings $layer_name] ? [dict get $crossings $layer_name] : 0}]
  incr total_nets $nets
  incr total_tracks $tracks
  puts [format "REPORT cut %-3s %5d nets on %5d tracks (%5.1f %%)" $layer_name $nets $tracks \
    [expr {$tracks ? 100.0 * $nets / $tracks : 0}]]
}
puts [format "REPORT cut all %5d nets on %5d tracks (%5.1f %%) at x = %s um, y = %s um" $total_nets $total_tracks \
  [expr {$total_tracks ? 100.0 * $total_nets / $total_tracks : 0}] $::env(CUT_X) $::env(CUT_Y)]
