# ---------------------------------------------------------------------------
# final.tcl : extraction, hand-off views and final reports
# ---------------------------------------------------------------------------
source flow/common.tcl
source flow/reports.tcl
read_db $build_dir/fill/fill.odb
prepare_design

set out $build_dir/final
file mkdir $out

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Written before extraction, which drops the router's patch wires from the
# database
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
write_def $out/final.def
write_db $out/final.odb

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The kit has one extraction rule set, used for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
write_sdc -no_timestamp $out/final.sdc

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
write_stage_reports $out final
report_clock_skew -setup -corner ss > $out/skew_ss.rpt
report_clock_skew -hold  -corner ff > $out/skew_ff.rpt
