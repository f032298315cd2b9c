# ---------------------------------------------------------------------------
# ioc_fabric.func.sdc : fabric constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]
set_max_transition -clock_path 80 [get_clocks clk]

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
}
# Test mode is off in functional mode
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Design rules and derates
# ---------------------------------------------------------------------------
set_max_transition 150 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The timing views are written without a driver on clk, which the timing model
# would otherwise count into every arc
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every face of the fabric is registered. A path from one partition to another
# has 1141 ps after uncertainty. A slice's pins lie straight under the fabric's
# own across the top strip (60 ps of top wire allowed) and the slice keeps
# 460 ps, so the fabric, whose crossbar and clock gates span the width of the
# die, keeps 621 ps and each face sees 520 ps outside. The gates' enables from
# slice inputs need that room: their clock pins sit about 120 ps ahead of the
# registers, and their setup is about 63 ps at SS.
# The socket pins of the top (530 ps outside) lie straight above the fabric's
# own, with up to 20 ps of port buffer and wire between them. The test ports
# come straight from the top's pins (470 ps) over up to 230 ps of top wire.
# rst_n comes from a register of its own in the top strip, so it sees only
# that register's clock-to-output and up to 240 ps of top wire.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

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

# Socket link ports
set_budget $core {skt0_* skt1_* skt2_* skt3_*} 550

# Snoops, answers, forwarded beats, line writes and link levels, with the slices
set_budget $core {fab_up slice_up[*] slc_*} 520

# Reset and scan
set_budget $core {rst_n} 300
set_budget $core {scan_en test_mode scan_in[*] scan_out[*]} 700
