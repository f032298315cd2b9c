# ---------------------------------------------------------------------------
# route.tcl : detailed route and filler cells
# ---------------------------------------------------------------------------
source flow/common.tcl
read_db $build_dir/grt/grt.odb
prepare_design

set out $build_dir/route
file mkdir $out

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# detailed_route runs passes 0 to droute_end_iter, so 0 gives one pass. The
# first pass alone took 1.4 hours on the slice and 2.5 on the fabric at seven
# threads, and a second pass 2.1 hours more on the slice (162,871 violations
# down to 73,272), so every level runs one pass for now. What is left goes to
# sign-off as DRC misses.
set route_iterations [dict get {ioc_slice 0 ioc_fabric 0 illite_ioc 0} $level]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route \
  -output_drc $out/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -drc_report_iter_step 10 \
  -verbose 1
check_antennas -report_file $out/antennas.rpt
# The routed database is kept before fill, so that a failure in fill does not
# cost the route
write_db $out/routed_unfilled.odb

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

set block [ord::get_db_block]
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "route: $open_nets signal nets without wires"
if {$open_nets} {
  error "route: $open_nets nets are not routed"
}
write_db $out/route.odb
