# ---------------------------------------------------------------------------
# clocks.tcl : clock latency, skew and macro clock offset at one corner
# ---------------------------------------------------------------------------
source scripts/targets/report.tcl
set database $::env(TARGETS_DB)
if {![file exists $database]} {
  check database 0 "$database is missing"
  exit 1
}

source flow/common.tcl
set corner [lindex $corners 0]
read_db $database
prepare_design
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
# Port budgets play no part in clock arrival, so the SDC is read without the
# built-tree flag. That spares a full timing update in at_mean_arrival.
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# The final SDC must define the clocks of the functional SDC
set final_sdc $::env(TARGETS_SDC)
if {[file exists $final_sdc]} {
  set handle [open $final_sdc]
  set written [dict create]
  foreach line [split [read $handle] \n] {
    if {[regexp {^create_clock -name (\S+) -period ([0-9.]+)} $line -> name period]} {
      dict set written $name $period
    }
  }
  close $handle
  set differences {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {![dict exists $written $name] || abs([dict get $written $name] - [get_property $clock period]) > 0.01} {
      lappend differences $name
    }
  }
  if {[dict size $written] != [llength [all_clocks]]} {
    lappend differences "[dict size $written] clocks written"
  }
  check final_sdc_$corner [expr {[llength $differences] == 0}] \
    "$final_sdc [expr {[llength $differences] ? "differs: [join $differences {, }]" : "defines the same clocks"}]"
} else {
  check final_sdc_$corner 0 "$final_sdc is missing"
}

set spef $::env(TARGETS_SPEF)
if {[file exists $spef]} {
  read_spef $spef
  check spef_$corner 1 $spef
} else {
  estimate_parasitics -placement
  check spef_$corner 0 "$spef is missing, figures below use placement estimates"
}

# ---------------------------------------------------------------------------
# Latency of every clock pin
# ---------------------------------------------------------------------------
# Nominal latency, midway between the early and late arrival, so that the 5%
# derates cancel. The flow keeps negative-edge flops and latches out, so every
# register samples on the rising edge.
proc latency {pin clock} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
    return ""
  }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  expr {($late + $early) / 2.0 - $edge}
}

# Registers: every clock pin but those of macros and clock gates
set register_latency [dict create]
set macro_latency [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set odb_inst [$block findInst [get_full_name $inst]]
  if {[string match ICG* [get_property $inst ref_name]] || ($odb_inst ne "NULL" && [[$odb_inst getMaster] isBlock])} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    set value [latency $pin $clock]
    if {$value eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict set register_latency [get_full_name $clock] [get_full_name $pin] $value
  }
}

# Macros: each input pin that a clock reaches
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      set value [latency $pin $clock]
      if {$value eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      dict set macro_latency [get_full_name $clock] [get_full_name $pin] $value
    }
  }
}
check clock_pins_$corner [expr {[llength $unclocked] == 0}] \
  [string trim "[llength $unclocked] clock pins without a clock arrival [lrange $unclocked 0 3]"]

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  format "%d pins, min %.1f, mean %.1f, max %.1f ps" [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]
}

foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {![dict exists $register_latency $name]} {
    check registers_$name 0 "$name reaches no register at $corner"
    continue
  }
  set values [dict values [dict get $register_latency $name]]
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  report latency_$corner "$name registers: [summary $values], skew [format %.1f $skew] ps"
  if {[dict exists $macro_latency $name]} {
    report latency_$corner "$name macros: [summary [dict values [dict get $macro_latency $name]]]"
  }
}

# ---------------------------------------------------------------------------
# Register files clocked ahead of their launching flops
# ---------------------------------------------------------------------------
# A macro's offset is its latest clock pin minus the mean latency of the
# flops that reach its data, address and enable pins.
if {[llength $macros]} {
  set flop_latency [dict create]
  dict for {clock pins} $register_latency {
    set flop_latency [dict merge $flop_latency $pins]
  }
  set worst ""
  set count 0
  foreach inst [get_cells -filter "ref_name =~ fakeregfile*"] {
    incr count
    set name [get_full_name $inst]
    set clock_times {}
    set data {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        lappend clock_times [latency $pin [lindex [get_property $pin clocks] 0]]
      } else {
        lappend data $pin
      }
    }
    set launch {}
    set starts [expr {[llength $data] ? [get_fanin -to $data -startpoints_only -flat] : {}}]
    foreach start $starts {
      set start_name [get_full_name $start]
      if {[dict exists $flop_latency $start_name]} {
        lappend launch [dict get $flop_latency $start_name]
      }
    }
    if {[llength $clock_times] == 0 || "" in $clock_times || [llength $launch] == 0} {
      check macro_$name 0 "no clock latency or no launching flop found at $corner"
      set worst unmeasured
      continue
    }
    set macro_time [tcl::mathfunc::max {*}$clock_times]
    set launch_mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
    set offset [expr {$macro_time - $launch_mean}]
    report macro_clock_$corner [format "%s clock %.1f ps, %d launching flops at %.1f ps mean, offset %.1f ps" \
      $name $macro_time [llength $launch] $launch_mean $offset]
    if {$worst ne "unmeasured" && ($worst eq "" || $offset > $worst)} {
      set worst $offset
    }
  }
  if {$count == 0} {
    check macros_$corner 0 "no fakeregfile instance, though the level's settings list [join $macros {, }]"
    set worst ""
  }
  set measured [expr {$worst eq "" || $worst eq "unmeasured" ? "" : [format %.1fps $worst]}]
  target macro_clock_offset_$corner $measured "[format %.1f $limit(macro_clock_offset)]ps" \
    [expr {$measured ne "" && $worst <= $limit(macro_clock_offset)}]
}
# ---------------------------------------------------------------------------
# Register-file paths under the kit's corner spread
# ---------------------------------------------------------------------------
# The register files have a typical view only, which the SDC derates by 10%.
# Here their delays and checks are scaled instead by the spread of the kit's
# own flops, from the clock-to-output of DFFHQNx1_ASAP7_75t_R at the first
# table entry (TT 46.9 ps, SS 68.9 ps, FF 33.8 ps), times the SDC's 5% OCV.
set spread(ss) [expr {68.9 / 46.9 * 1.05}]
set spread(ff) [expr {33.8 / 46.9 * 0.95}]
if {[llength $macros]} {
  set regfiles [get_cells -filter "ref_name =~ fakeregfile*"]
  set check_kind [dict get {ss setup ff hold} $corner]
  set delay_kind [dict get {ss max ff min} $corner]
  set side [dict get {ss -late ff -early} $corner]
  set_timing_derate $side -cell_delay $spread($corner) [get_lib_cells */fakeregfile_*]
  set_timing_derate $side -cell_check $spread($corner) [get_lib_cells */fakeregfile_*]

  set worst ""
  foreach direction {from to} {
    set paths [find_timing_paths -$direction $regfiles -path_delay $delay_kind -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      check regfile_paths_${direction}_$corner 0 "no timed path $direction a register file at $corner"
      set worst unmeasured
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    report regfile_${check_kind}_$corner [format "worst path %s the register files %.1f ps, %s to %s" $direction $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$worst ne "unmeasured" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
    report_checks -$direction $regfiles -path_delay $delay_kind -format full_clock_expanded -digits 1
  }
  set measured [expr {$worst eq "" || $worst eq "unmeasured" ? "" : [format %.1fps $worst]}]
  target regfile_${check_kind}_$corner $measured "[format %.1f [expr {0.0 - $limit(regfile_shortfall) + 0.0}]]ps" \
    [expr {$measured ne "" && $worst >= -$limit(regfile_shortfall)}]
  note [format "register files derated by %.3f at %s for the kit's corner spread" $spread($corner) $corner]
}
puts "SESSION done"
