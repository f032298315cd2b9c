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
# that does not converge. The fabric's first pass takes 34 minutes at
# fourteen threads (R29's global route, 67,574 violations after it); it
# runs alone on the machine with ROUTE_THREADS=14.
set route_iterations 40
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route \
  -output_drc $out/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -drc_report_iter_step 10 \
  -verbose 1
check_antennas -report_file $out/antennas.rpt
write_db $out/route.odb
