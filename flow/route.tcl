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
# The router stops early once no violation is left, and this bounds a run
# that does not converge. The fabric's passes take about 25 minutes each at
# seven threads, so it is bounded sooner.
set route_iterations [dict get {ioc_slice 40 ioc_fabric 4 illite_ioc 40} $level]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route \
  -output_drc $out/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -drc_report_iter_step 10 \
  -verbose 1
check_antennas -report_file $out/antennas.rpt
write_db $out/route.odb
