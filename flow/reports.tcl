# ---------------------------------------------------------------------------
# reports.tcl : stage summary and path reports after placement
# ---------------------------------------------------------------------------

# Summary of one stage: slack at both corners, area and cell mix
proc write_stage_summary {file stage} {
  global level
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  set cells 0
  set slvt 0
  set flops 0
  set buffers 0
  set hold_buffers 0
  set clock_buffers 0
  set taps 0
  set fill 0
  set used 0.0
  set logic_area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      incr fill
      set used [expr {$used - $area}]
      continue
    }
    incr cells
    set logic_area [expr {$logic_area + $area}]
    if {[string match *_SL $name]} { incr slvt }
    if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
    if {[regexp {^(BUF|HB)} $name]} { incr buffers }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr clock_buffers
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set handle [open $file w]
  puts $handle [format "%-22s %s" level $level]
  puts $handle [format "%-22s %s" stage $stage]
  puts $handle [format "%-22s %10.1f ps" wns_setup_ss [sta::worst_slack -corner ss -max]]
  puts $handle [format "%-22s %10.1f ps" tns_setup_ss [sta::total_negative_slack -corner ss -max]]
  puts $handle [format "%-22s %10.1f ps" wns_setup_ff [sta::worst_slack -corner ff -max]]
  puts $handle [format "%-22s %10.1f ps" whs_hold_ff [sta::worst_slack -corner ff -min]]
  puts $handle [format "%-22s %10.1f ps" ths_hold_ff [sta::total_negative_slack -corner ff -min]]
  puts $handle [format "%-22s %10.1f ps" whs_hold_ss [sta::worst_slack -corner ss -min]]
  puts $handle [format "%-22s %10.1f %%" utilization [expr {100 * $used / $core_area}]]
  puts $handle [format "%-22s %10d" cells $cells]
  puts $handle [format "%-22s %10d" taps $taps]
  puts $handle [format "%-22s %10d" fill $fill]
  puts $handle [format "%-22s %10d" flops $flops]
  puts $handle [format "%-22s %10d" buffers $buffers]
  puts $handle [format "%-22s %10d" clock_buffers $clock_buffers]
  puts $handle [format "%-22s %10d" hold_buffers $hold_buffers]
  puts $handle [format "%-22s %10.2f %%" hold_buffer_area [expr {$logic_area > 0 ? 100 * $hold_area / $logic_area : 0}]]
  puts $handle [format "%-22s %10.1f %%" slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  close $handle
  puts [exec cat $file]
}

# Worst paths of one corner, with their logic depth
proc report_paths {file corner min_max count} {
  set handle [open $file w]
  puts $handle [format "%-10s %6s  %-50s %s" slack levels startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count $count -sort_by_slack -corner $corner] {
    # Pins run from the endpoint back to the clock port. The path starts at
    # the first register clock pin met on the way, else at the input port.
    set pins [[$path_end path] pins]
    set start [lindex $pins end]
    set last  [expr {[llength $pins] - 2}]
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set pin [lindex $pins $index]
      if {[get_property -quiet $pin lib_pin_name] in {CLK rclk wclk clk}} {
        set start [get_cells -of_objects $pin]
        set last  [expr {$index - 2}]
        break
      }
    }
    set cells {}
    foreach pin [lrange $pins 1 $last] {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set levels [dict size $cells]
    set start [get_full_name $start]
    set end   [get_full_name [lindex $pins 0]]
    puts $handle [format "%-10.1f %6d  %-50s %s" [sta::time_sta_ui [$path_end slack]] $levels $start $end]
  }
  close $handle
}

# Summary, worst paths and design rules of one stage
proc write_stage_reports {out stage} {
  write_stage_summary $out/$stage.rpt $stage
  report_paths $out/paths_setup_ss.rpt ss max 30
  report_paths $out/paths_hold_ff.rpt  ff min 30
  report_checks -path_delay max -corner ss -format full_clock_expanded -fields {fanout cap slew} > $out/worst_setup_ss.rpt
  report_checks -path_delay min -corner ff -format full_clock_expanded > $out/worst_hold_ff.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
}

# Flow SDC: scan_en free, port budgets after the tree where it is built
proc read_flow_sdc {} {
  global level
  set ::flow_scan_free 1
  utl::teeStringBegin
  read_sdc constraints/$level.func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING STA|ERROR} $messages]} {
    error "constraints: constraints/$level.func.sdc names objects that are not in the design"
  }
}

# The register files have a typical view only, which the SDC derates by 10%.
# Sign-off's targets scale their delays and checks by the spread of the kit's
# own flops between corners (DFFHQNx1_ASAP7_75t_R clock-to-output at the first
# table entry: TT 46.9 ps, SS 68.9 ps, FF 33.8 ps) times the SDC's 5% OCV.
# The repairs read the same scaling, so that they mend the register-file
# paths that those targets judge. The final stage's reports read the SDC
# alone.
proc apply_regfile_spread {} {
  set cells [get_lib_cells -quiet */fakeregfile_*]
  if {[llength $cells] == 0} {
    return
  }
  set late  [expr {68.9 / 46.9 * 1.05}]
  set early [expr {33.8 / 46.9 * 0.95}]
  set_timing_derate -late  -cell_delay $late  $cells
  set_timing_derate -late  -cell_check $late  $cells
  set_timing_derate -early -cell_delay $early $cells
  set_timing_derate -early -cell_check $early $cells
  puts [format "register files derated by %.3f late and %.3f early for the kit's corner spread" $late $early]
}
