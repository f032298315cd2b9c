# ---------------------------------------------------------------------------
# fill.tcl : filler cells and the check that every net is routed
# ---------------------------------------------------------------------------
# A stage of its own, so that a change here does not cost the detailed route
source flow/common.tcl
read_db $build_dir/eco/eco.odb
prepare_design

set out $build_dir/fill
file mkdir $out

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Fill of every threshold voltage in use: the filler placer matches each gap's
# implant, and stops with DPL-0050 when a flavour has no filler
set fillers {}
foreach vt $vt_list {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Routed nets
# ---------------------------------------------------------------------------
# A net needs no wire only where its two pins overlap: the top's socket ports
# stand on the fabric's own pins at the north edge
proc boxes_touch {a b} {
  expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] &&
        [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}
proc pins_overlap {net} {
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {[llength $iterms] != 1 || [llength $bterms] != 1} {
    return 0
  }
  set iterm_box [[lindex $iterms 0] getBBox]
  foreach bpin [[lindex $bterms 0] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[boxes_touch $box $iterm_box]} {
        return 1
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set open_nets 0
set abutted_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    if {[pins_overlap $net]} {
      incr abutted_nets
    } else {
      incr open_nets
      if {$open_nets <= 20} {
        puts "fill: net [$net getName] has no wire"
      }
    }
  }
}
puts "fill: $abutted_nets nets joined by overlapping pins, $open_nets signal nets without wires"
if {$open_nets} {
  error "fill: $open_nets nets are not routed"
}
write_db $out/fill.odb
