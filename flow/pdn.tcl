# ---------------------------------------------------------------------------
# pdn.tcl : power grid and supply pins of one level
# ---------------------------------------------------------------------------
source flow/common.tcl

set out $build_dir/pdn
file mkdir $out

read_db $build_dir/scan/scan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
lassign $core_area core_left core_bottom core_right core_top

proc um {value} {
  expr {int(round($value * $::dbu))}
}

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

foreach {layer width} $grid_rails {
  add_pdn_stripe -grid core -layer $layer -width $width -followpins
}

# Offsets in the settings are from the die origin, pdngen counts from the core
foreach {layer width spacing pitch offset} $grid_straps {
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    set from_core [expr {$offset - $core_left}]
  } else {
    set from_core [expr {$offset - $core_bottom}]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $from_core -starts_with POWER
}

proc connect_layers {grid connects} {
  global grid_cut_pitch
  foreach {lower upper} $connects {
    if {[dict exists $grid_cut_pitch $lower-$upper]} {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [dict get $grid_cut_pitch $lower-$upper]
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    }
  }
}
connect_layers core $grid_connects

# ---------------------------------------------------------------------------
# Macros and partitions
# ---------------------------------------------------------------------------
# The register files' M4 supply stripes meet the M5 straps that cross them.
# At the top, each partition's M6 supply pins meet the M7 straps above them.
set macro_cells {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $name ni $macro_cells} {
    lappend macro_cells $name
  }
}
if {[llength $macro_cells] > 0 && ![info exists macro_straps]} {
  define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE
  connect_layers macros $macro_connects
}

# Register files with straps of their own: one grid for each instance, with
# a VDD and VSS pair straddling the register file's centre line. Sign-off
# draws each register file's current at its centre, so the pair there sets
# its drop.
if {[info exists macro_straps]} {
  lassign $macro_straps strap_layer strap_width strap_spacing strap_pitch strap_shift
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {[$box xMax] / double($dbu)}]
    set first [expr {($west + $east) / 2.0 - $strap_width - $strap_spacing / 2.0 + $strap_shift}]
    set from_edge [expr {fmod($first - $west, $strap_pitch)}]
    if {$from_edge < 0} {
      set from_edge [expr {$from_edge + $strap_pitch}]
    }
    set grid_name macro_[string map {. _ / _} $name]
    define_pdn_grid -name $grid_name -macro -instances $name -voltage_domains CORE
    add_pdn_stripe -grid $grid_name -layer $strap_layer -width $strap_width -spacing $strap_spacing \
      -pitch $strap_pitch -offset $from_edge -starts_with POWER
    connect_layers $grid_name $macro_connects
  }
}

pdngen

# ---------------------------------------------------------------------------
# Straps against the plan
# ---------------------------------------------------------------------------
# Straps of one net on one layer: centre across the strap, its two ends along
# it and its half width, in database units
proc strap_centres {net_name layer_name} {
  global block
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name || [$wire getWireShapeType] ne "STRIPE"} {
        continue
      }
      if {[[$wire getTechLayer] getDirection] eq "VERTICAL"} {
        lappend centres [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax] [expr {([$wire xMax] - [$wire xMin]) / 2}]]
      } else {
        lappend centres [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax] [expr {([$wire yMax] - [$wire yMin]) / 2}]]
      }
    }
  }
  return $centres
}

# Where the top's M7 straps cross a partition, in the partition's own
# coordinates. Every slice column and the fabric start at the same x phase of
# the landing pitch, so one list serves each instance.
proc landing_points {net_name {origin_x ""} {width ""}} {
  global landing_offset landing_pitch landing_width block_origin block_size level dbu
  if {$origin_x eq ""} {
    set origin_x [lindex $block_origin(u_fabric) 0]
    set width    [lindex $block_size($level) 0]
  }
  set first $landing_offset
  if {$net_name eq "VSS"} {
    set first [expr {$landing_offset + $landing_pitch / 2}]
  }
  set points {}
  for {set x $first} {$x < $origin_x + $width} {set x [expr {$x + $landing_pitch}]} {
    set local [expr {$x - $origin_x}]
    if {$local - $landing_width / 2 > 0 && $local + $landing_width / 2 < $width} {
      lappend points [expr {int(round($local * $dbu))}]
    }
  }
  return $points
}

if {$level eq "illite_ioc"} {
  foreach net_name {VDD VSS} {
    set built {}
    foreach strap [strap_centres $net_name M7] {
      lappend built [lindex $strap 0]
    }
    foreach name [array names block_origin] {
      lassign $block_origin($name) origin_x
      set width [lindex $block_size([[[$block findInst $name] getMaster] getName]) 0]
      foreach x [landing_points $net_name $origin_x $width] {
        if {[expr {$x + [um $origin_x]}] ni $built} {
          error "no $net_name M7 strap at the landing point [expr {$x / double($dbu) + $origin_x}] um over $name"
        }
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Partition supply pins
# ---------------------------------------------------------------------------
# A pin on every M6 strap where the top's M7 strap of the same net crosses it,
# so that the partition's own drop runs along its M6 straps.
set pin_count 0
if {$level ne "illite_ioc"} {
  set half [expr {int(round($landing_width * $dbu / 2))}]
  set layer [$tech findLayer M6]
  foreach net_name {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    set straps [strap_centres $net_name M6]
    if {[llength $straps] == 0} {
      error "no M6 straps on $net_name"
    }
    foreach strap $straps {
      lassign $strap centre left right wire_half
      foreach x [landing_points $net_name] {
        if {$x - $half < $left || $x + $half > $right} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$centre - $wire_half}] [expr {$x + $half}] [expr {$centre + $wire_half}]
        $bpin setPlacementStatus FIRM
        incr pin_count
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Checks, reports and database
# ---------------------------------------------------------------------------
set handle [open $out/pdn.rpt w]
foreach net_name {VDD VSS} {
  foreach {layer width spacing pitch offset} $grid_straps {
    puts $handle [format "%-4s %-3s straps %4d" $net_name $layer [llength [strap_centres $net_name $layer]]]
  }
}
puts $handle "partition supply pins $pin_count"
close $handle
puts [exec cat $out/pdn.rpt]

# The top has no supply pins of its own: sign-off feeds it at the bumps
if {$level eq "illite_ioc"} {
  # The technology LEF gives M8 and M9 no resistance, and the grid analysis
  # stops without one (PSM-0021). They take the value that sign-off uses, which
  # the database then carries to the later stages.
  set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
  set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147

  set bumps {}
  set handle [open flow/pins/power_sources.toml]
  foreach line [split [read $handle] \n] {
    regexp {^sources\.(\w+)} $line -> net_name
    if {[regexp {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> layer x y]} {
      dict lappend bumps $net_name [list $layer $x $y]
    }
  }
  close $handle
  foreach net_name {VDD VSS} {
    if {![dict exists $bumps $net_name]} {
      error "no $net_name bumps in flow/pins/power_sources.toml"
    }
    foreach bump [dict get $bumps $net_name] {
      lassign $bump layer x y
      set on_strap 0
      foreach strap [strap_centres $net_name $layer] {
        lassign $strap centre low high half
        if {abs([um $x] - $centre) <= $half && [um $y] >= $low && [um $y] <= $high} {
          set on_strap 1
        }
      }
      if {!$on_strap} {
        error "bump $net_name at $x $y is on no $net_name $layer strap"
      }
    }
    puts "$net_name bumps on their straps: [llength [dict get $bumps $net_name]]"
  }
  check_power_grid -net VDD -dont_require_terminals
  check_power_grid -net VSS -dont_require_terminals
} else {
  check_power_grid -net VDD
  check_power_grid -net VSS
}

write_db $out/pdn.odb
