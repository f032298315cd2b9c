# ---------------------------------------------------------------------------
# common.tcl : technology, libraries and corners for every stage
# ---------------------------------------------------------------------------

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

source flow/config/$level.tcl

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
# The partitions' views from their final databases, or from their clock tree
# stage where TOP_VIEWS=abstract asks for an early top
set view_dir handoff
if {[info exists ::env(TOP_VIEWS)] && $::env(TOP_VIEWS) eq "abstract"} {
  set view_dir abstract
}
foreach block $hard_blocks {
  read_lef build/$block/$view_dir/$block.lef
}

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------
# The standard cells come first so that the session keeps their ps and fF units.
# The kit's own suppression hides its output-pin timing groups (STA-1212).
# CORNERS narrows a session to one corner, as the timing views need.
source $platform/liberty_suppressions.tcl
set corners {ss ff}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners

foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt $vt_list {
    set flavor [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }

  # The register files have a typical view only, which the SDC derates by 10%
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }

  foreach block $hard_blocks {
    read_liberty -corner $corner build/$block/$view_dir/${block}_$corner.lib
  }
}

# ---------------------------------------------------------------------------
# Cell use and wire parasitics, once a design is linked
# ---------------------------------------------------------------------------
proc prepare_design {} {
  global platform

  # The small xp cells crowd M1 pin access. The placement stage frees the
  # HB delay cells for hold repair alone.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* DFFLQ* SDFL* DHL* DLL*}

  # Clock wires are estimated on M5 (19 ohm/um) rather than the averaged 51 ohm/um
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ---------------------------------------------------------------------------
# Scan chains by side
# ---------------------------------------------------------------------------
# The chains of one clock domain and the flops (items whose first element is
# x) that each set of them takes, with the direction in which its serpentine
# starts. With scan_split_x set, the first half of the chains take the flops
# west of the core's middle and start from the west edge, the rest those east
# of it from the east edge, so that every chain starts and ends by its pins.
proc scan_parts {bits items core} {
  if {![info exists ::scan_split_x] || !$::scan_split_x} {
    return [list [list $bits $items 1]]
  }
  set half [expr {[llength $bits] / 2}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west {}
  set east {}
  foreach item $items {
    if {[lindex $item 0] < $middle} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  return [list [list [lrange $bits 0 [expr {$half - 1}]] $west 1] \
               [list [lrange $bits $half end] $east -1]]
}
