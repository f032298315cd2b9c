# ---------------------------------------------------------------------------
# illite_ioc.func.sdc : top-level constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk      -period 1176  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]
set_max_transition -clock_path 80 [all_clocks]

# The ring clock comes from an unrelated source. -allow_paths keeps the
# crossings timed, so that the bounds below still hold them.
set_clock_groups -asynchronous -allow_paths -group clk -group ring_clk

# The ring to core handshake holds address and data stable while the request
# passes two synchronizer flops, so one core period bounds every crossing.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Crossings have no hold relation, because the synchronizers resolve them
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ---------------------------------------------------------------------------
# Test control
# ---------------------------------------------------------------------------
# The flow defines flow_scan_free to leave scan_en free, so that the shift
# paths behind the clock gates are timed and repaired as well.
if {![info exists ::flow_scan_free]} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only between cycles of the 10 ns shift clock, so the flow
  # gives its own paths eight core cycles (9408 ps)
  set_multicycle_path 8 -setup -from [get_ports scan_en]
  set_multicycle_path 7 -hold  -from [get_ports scan_en]
  # The same bound into the ring_clk registers, which the crossing bound of
  # one core period would otherwise take (-146 ps at the early top)
  set_max_delay 9408 -from [get_ports scan_en] -to [get_clocks ring_clk]
}
# Test mode is off in functional mode
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Constant partition outputs
# ---------------------------------------------------------------------------
# A slice numbers its 32 entries in five bits and answers incoming snoops with
# I or CNFLT only, so these outputs are tied low inside it and the fabric pins
# that they feed have no launching clock
set_case_analysis 0 [get_pins {u_slice*/snp_entry[5] u_slice*/wr_entry[5] u_slice*/isr_kind[0]}]

# ---------------------------------------------------------------------------
# Design rules and derates
# ---------------------------------------------------------------------------
set_max_transition 150 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

proc set_budget {clock patterns delay} {
  set inputs  [get_ports -filter "direction == input"  $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay  {*}$clock -max $delay $inputs
    set_input_delay  {*}$clock -min 0      $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $delay $outputs
    set_output_delay {*}$clock -min 0      $outputs
  }
}

# Inbound DMA and completions
set_budget $core {dma_* cpl_*} 470

# Socket link ports
set_budget $core {skt0_* skt1_* skt2_* skt3_*} 530

# Register ring
set_budget $ring {ring_in_* ring_out_*} 5000

# Resets and test control; the last scan chain holds the ring_clk registers
set core_scan {}
for {set bit 0} {$bit < 44} {incr bit} {
  lappend core_scan scan_in[$bit] scan_out[$bit]
}
set_budget $core [concat rst_n scan_en test_mode $core_scan] 470
set_budget $ring {ring_rst_n scan_in[44] scan_out[44]} 470
