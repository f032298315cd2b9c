# ---------------------------------------------------------------------------
# figures.tcl : hold, setup and slew of a final database under B0
# ---------------------------------------------------------------------------
source flow/common.tcl
source eco/report.tcl

set database $::env(FIGURES_DB)
read_db $database
prepare_design

# Functional mode as sign-off reads it, scan shift held off
set ::clock_tree_built 1
read_sdc constraints/$level.b0.func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner [file rootname $database].spef
}

file mkdir [file dirname $::env(FIGURES_OUT)]
write_b0_figures $::env(FIGURES_OUT) $database
report_check_types -max_slew -violators > [file rootname $::env(FIGURES_OUT)]_slew.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > [file rootname $::env(FIGURES_OUT)]_hold_ff.rpt
