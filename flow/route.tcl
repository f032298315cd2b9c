# ---------------------------------------------------------------------------
# route.tcl : detailed route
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
write_db $out/route.odb
