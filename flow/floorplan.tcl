# ---------------------------------------------------------------------------
# floorplan.tcl : outline, rows, macros, pins and taps of one level
# ---------------------------------------------------------------------------
source flow/common.tcl

set out $build_dir/floorplan
file mkdir $out

read_verilog $build_dir/synth/synth.v
link_design $level

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  expr {int(round($value * $::dbu))}
}

# ---------------------------------------------------------------------------
# Outline, rows and tracks
# ---------------------------------------------------------------------------
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

lassign $core_area core_left core_bottom core_right core_top

# ---------------------------------------------------------------------------
# Row cutting
# ---------------------------------------------------------------------------
# Rows are cut around a box in um, leaving the pieces either side. Pieces that
# are too short to hold a tap are removed, so that no cell can land there.
proc cut_rows_around {left bottom right top} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um $bottom] || [$box yMin] >= [um $top] ||
        [$box xMax] <= [um $left] || [$box xMin] >= [um $right]} {
      continue
    }
    set site  [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name   [$row getName]
    set last   [expr {$origin_x + [$row getSiteCount] * $width}]
    set west_sites [expr {([um $left] - $origin_x) / $width}]
    set east_start [expr {$origin_x + (([um $right] - $origin_x + $width - 1) / $width) * $width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $width
    }
    if {$east_start < $last} {
      set east_sites [expr {($last - $east_start) / $width}]
      odb::dbRow_create $block ${name}_e $site $east_start $origin_y $orient HORIZONTAL $east_sites $width
    }
  }
}

proc remove_short_rows {min_width} {
  global block
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < [um $min_width]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  return $removed
}

# ---------------------------------------------------------------------------
# Hard macros of the slice
# ---------------------------------------------------------------------------
# Pin positions of one level by name, from its pin file
proc read_pin_file {path} {
  set positions {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
      continue
    }
    set fields [split $line ,]
    dict set positions [lindex $fields 0] $fields
  }
  close $handle
  return $positions
}

# Data columns that a macro's read data reaches and its write data comes
# from, through at most eight cells. Nets with many sinks (clocks, enables,
# selects) carry no data and stop the search.
proc column_hits {inst} {
  set hits {}
  foreach direction {forward backward} pattern {rdata_out* wdata_in*} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        set name [$net getName]
        if {[dict exists $seen $name] || [llength [$net getITerms]] > 64} {
          continue
        }
        dict set seen $name 1
        foreach bterm [$net getBTerms] {
          if {[regexp {^(in_data|fwd_data|wr_data)\[(\d+)\]$} [$bterm getName] -> port bit]} {
            dict incr hits [expr {$bit % 256}]
          }
        }
        foreach iterm [$net getITerms] {
          set cell [$iterm getInst]
          if {[[$cell getMaster] isBlock]} {
            continue
          }
          if {($direction eq "forward" && [$iterm isInputSignal]) ||
              ($direction eq "backward" && [$iterm isOutputSignal])} {
            foreach other [$cell getITerms] {
              if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} {
                continue
              }
              if {($direction eq "forward" && [$other isOutputSignal]) ||
                  ($direction eq "backward" && [$other isInputSignal])} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $hits]
}

set macro_report {}
if {$level eq "ioc_slice"} {
  lassign $die_area die_left die_bottom die_right die_top

  # Data banks by the quarter their columns fall in, the rest by size
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set quarters {0 0 0 0}
    foreach column [column_hits $inst] {
      lset quarters [expr {$column / 64}] [expr {[lindex $quarters [expr {$column / 64}]] + 1}]
    }
    set best [lindex [lsort -integer -decreasing $quarters] 0]
    if {$best >= 32} {
      set quarter [lsearch $quarters $best]
      if {[info exists bank($quarter)]} {
        error "[$inst getName] and [$bank($quarter) getName] both hold quarter $quarter"
      }
      set bank($quarter) $inst
    } else {
      lappend others [list $inst [expr {[$master getWidth] * [$master getHeight]}]]
    }
  }
  foreach quarter {0 1 2 3} {
    if {![info exists bank($quarter)]} {
      error "no data bank holds quarter $quarter"
    }
  }
  set others [lsort -integer -decreasing -index 1 $others]
  if {[llength $others] != 2} {
    error "[llength $others] macros hold no quarter, two are planned"
  }

  # Two stacks from the north end down: the west stack holds the banks of
  # columns 0 to 127 and the larger other macro, the east stack those of
  # columns 128 to 255 and the smaller. Each macro's M4 pins face the logic.
  set stacks [list west [list $bank(0) $bank(1) [lindex $others 0 0]] \
                   east [list $bank(3) $bank(2) [lindex $others 1 0]]]
  foreach {side members} $stacks {
    set top [expr {$die_top - $macro_north_gap}]
    foreach inst $members {
      set master [$inst getMaster]
      set width  [expr {[$master getWidth] / double($dbu)}]
      set height [expr {[$master getHeight] / double($dbu)}]
      # x on a 0.432 um step, common to the sites and to the M1, M3 and M5
      # tracks; y on the M4 pitch, so that the M4 pins sit on tracks
      set macro_y [expr {floor(($top - $height) / 0.048 + 1e-6) * 0.048}]
      if {$side eq "west"} {
        set left   [expr {ceil($core_left / 0.432 - 1e-6) * 0.432}]
        set orient $macro_orient_west
        set halo_west $macro_halo_back
        set halo_east $macro_halo_pin
      } else {
        set left   [expr {floor(($core_right - $width) / 0.432 + 1e-6) * 0.432}]
        set orient $macro_orient_east
        set halo_west $macro_halo_pin
        set halo_east $macro_halo_back
      }
      $inst setOrient $orient
      $inst setLocation [um $left] [um $macro_y]
      $inst setPlacementStatus FIRM
      cut_rows_around [expr {$left - $halo_west}] [expr {$macro_y - $macro_halo_inner}] \
        [expr {$left + $width + $halo_east}] [expr {$macro_y + $height + $macro_halo_inner}]
      lappend macro_report [format "%-32s %-18s %-3s %8.3f %8.3f  halo W %.2f E %.2f N/S %.2f" \
        [$inst getName] [$master getName] $orient $left $macro_y $halo_west $halo_east $macro_halo_inner]
      set top [expr {$macro_y - $macro_stack_gap}]
    }
  }
}

# ---------------------------------------------------------------------------
# Partitions at the top
# ---------------------------------------------------------------------------
if {$level eq "illite_ioc"} {
  foreach name $block_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "partition instance $name not found"
    }
    set master [$inst getMaster]
    set size $block_size([$master getName])
    if {[$master getWidth] != [um [lindex $size 0]] || [$master getHeight] != [um [lindex $size 1]]} {
      error "$name is [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, its strip is [join $size { x }] um"
    }
    lassign $block_origin($name) left bottom
    $inst setOrient $block_orient
    $inst setLocation [um $left] [um $bottom]
    $inst setPlacementStatus FIRM
    cut_rows_around $left $bottom [expr {$left + [lindex $size 0]}] [expr {$bottom + [lindex $size 1]}]
    lappend macro_report [format "%-10s %-10s %-3s %8.3f %8.3f" $name [$master getName] $block_orient $left $bottom]
  }
}

# Rows outside the bands of the top's own logic
if {[info exists row_bands]} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set inside 0
    foreach band $row_bands {
      lassign $band band_bottom band_top
      if {[$box yMin] >= [um $band_bottom] && [$box yMax] <= [um $band_top]} {
        set inside 1
      }
    }
    if {!$inside} {
      odb::dbRow_destroy $row
    }
  }
}

set short_rows [remove_short_rows $row_min_width]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
source flow/pins.tcl

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
set core_um2  [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set cell_um2  0.0
set tap_um2   0.0
set macro_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_um2 [expr {$tap_um2 + $area}]
  } else {
    set cell_um2 [expr {$cell_um2 + $area}]
  }
}
set utilization [expr {100 * ($cell_um2 + $tap_um2 + $macro_um2) / $core_um2}]

set handle [open $out/floorplan.rpt w]
puts $handle [format "%-22s %s" level $level]
puts $handle [format "%-22s %.3f x %.3f um" die [lindex $die_area 2] [lindex $die_area 3]]
puts $handle [format "%-22s %.3f %.3f %.3f %.3f um" core {*}$core_area]
puts $handle [format "%-22s %10.1f um2" core_area $core_um2]
puts $handle [format "%-22s %10.1f um2" cell_area $cell_um2]
puts $handle [format "%-22s %10.1f um2" tap_area $tap_um2]
puts $handle [format "%-22s %10.1f um2" macro_area $macro_um2]
puts $handle [format "%-22s %10.1f %%" utilization $utilization]
if {$utilization_target ne ""} {
  # Core height that would give the target with this netlist and these taps
  set needed [expr {100 * ($cell_um2 + $tap_um2 + $macro_um2) / $utilization_target / ($core_right - $core_left)}]
  puts $handle [format "%-22s %10.1f %%" utilization_target $utilization_target]
  puts $handle [format "%-22s %10.2f um" core_height_for_target $needed]
}
puts $handle [format "%-22s %d" rows [llength [$block getRows]]]
puts $handle [format "%-22s %d" short_rows_removed $short_rows]
puts $handle ""
puts $handle "placed macros and partitions"
foreach line $macro_report {
  puts $handle "  $line"
}
close $handle
puts [exec cat $out/floorplan.rpt]

write_db $out/floorplan.odb
