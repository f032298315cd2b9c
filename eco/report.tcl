# ---------------------------------------------------------------------------
# report.tcl : B0 timing and slew figures of a session
# ---------------------------------------------------------------------------
proc write_b0_figures {file stage} {
  set handle [open $file w]
  puts $handle [format "%-22s %s" stage $stage]
  foreach corner $::corners {
    puts $handle [format "%-22s %10.1f" wns_setup_${corner}_ps [sta::worst_slack -corner $corner -max]]
    puts $handle [format "%-22s %10.1f" tns_setup_${corner}_ps [sta::total_negative_slack -corner $corner -max]]
    puts $handle [format "%-22s %10.1f" whs_hold_${corner}_ps [sta::worst_slack -corner $corner -min]]
    puts $handle [format "%-22s %10.1f" ths_hold_${corner}_ps [sta::total_negative_slack -corner $corner -min]]
  }
  puts $handle [format "%-22s %10d" hold_endpoints [sta::endpoint_violation_count min]]
  puts $handle [format "%-22s %10d" setup_endpoints [sta::endpoint_violation_count max]]
  puts $handle [format "%-22s %10d" slew_violations [sta::max_slew_violation_count]]
  puts $handle [format "%-22s %10d" cap_violations [sta::max_capacitance_violation_count]]
  close $handle
  puts [exec cat $file]
}
