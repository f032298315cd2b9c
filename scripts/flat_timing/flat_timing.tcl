# ---------------------------------------------------------------------------
# flat_timing.tcl : flat STA of illite_ioc and its partitions
# ---------------------------------------------------------------------------
set corner    $::env(FLAT_CORNER)
set no_spef   $::env(FLAT_NO_SPEF)
set overlay   $::env(FLAT_SDC_OVERLAY)
set sdc       $::env(FLAT_SDC)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set partitions {u_slice0 ioc_slice u_slice1 ioc_slice u_slice2 ioc_slice u_slice3 ioc_slice u_fabric ioc_fabric}
set levels     {u_slice0 u_slice1 u_slice2 u_slice3 u_fabric top}

set path_count        20
set unannotated_limit 5

set report [open $::env(FLAT_REPORT) w]
set failed {}
set started [clock seconds]

proc line {{text ""}} {
  puts $::report $text
  flush $::report
  puts $text
}

proc fail {check text} {
  if {$check ni $::failed} {
    lappend ::failed $check
  }
  line "  FAIL: $text"
}

# Progress with elapsed time, in the log only
proc step {text} {
  puts "\[[expr {[clock seconds] - $::started}] s\] $text"
}

# Messages of the enclosed commands, printed and returned
proc capture {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$code} {
    error $result
  }
  return $messages
}

proc warnings {messages} {
  return [lsearch -all -inline -regexp [split $messages \n] {^Warning}]
}

proc level_of {pin} {
  if {[regexp {^(u_slice[0-3]|u_fabric)/} [get_full_name $pin] -> level]} {
    return $level
  }
  return top
}

proc ps {value} {
  return [format %.1f $value]
}

# Slack, levels and end points of each path. The path ends themselves are
# freed by the next find_timing_paths, so nothing else is kept.
proc path_rows {path_ends} {
  set rows {}
  foreach path_end $path_ends {
    set from [get_property $path_end startpoint]
    set to   [get_property $path_end endpoint]
    lappend rows [list [get_property $path_end slack] [level_of $from] [level_of $to] \
                    [get_full_name $from] [get_full_name $to]]
  }
  return $rows
}

proc path_table {rows} {
  line [format "    %9s  %-8s %-8s  %s" slack from to "startpoint -> endpoint"]
  foreach row $rows {
    lassign $row slack from to start end
    line [format "    %9s  %-8s %-8s  %s -> %s" [ps $slack] $from $to $start $end]
  }
}

line "Flat timing of illite_ioc, corner [string toupper $corner]"
line
line "Inputs"
foreach level {ioc_slice ioc_fabric illite_ioc} {
  line [format "  %-12s %s" $level $::env(FLAT_NETLIST_$level)]
}
if {!$no_spef} {
  line [format "  %-12s %s" top $::env(FLAT_SPEF_illite_ioc)]
  foreach {instance module} $partitions {
    line [format "  %-12s %s" $instance $::env(FLAT_SPEF_$module)]
  }
} else {
  line "  no parasitics: the figures below are not sign-off figures"
}
line [format "  %-12s %s" constraints $sdc]
if {$overlay ne ""} {
  line [format "  %-12s %s" overlay $overlay]
}
line

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The kit's suppression file is written for openroad, whose command is
# suppress_message; plain sta names it suppress_msg.
step "libraries"
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source $platform/liberty_suppressions.tcl

set tag [string toupper $corner]
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
}
foreach lib [lsort [glob $lib_dir/fakeregfile_*.lib]] {
  read_liberty $lib
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
step "netlists"
line "Link"
foreach level {ioc_slice ioc_fabric illite_ioc} {
  read_verilog $::env(FLAT_NETLIST_$level)
}
set messages [capture {link_design illite_ioc}]

# Cells without a timing view become black boxes. Only physical cells with
# nothing connected (taps, fillers) may stay so.
foreach message [warnings $messages] {
  if {[regexp {module (\S+) not found} $message -> module]} {
    foreach cell [get_cells -hierarchical -filter "ref_name == $module"] {
      if {[llength [get_pins -of_objects $cell]]} {
        fail link "[get_full_name $cell] ($module) is connected but has no timing view"
        break
      }
    }
  } else {
    fail link $message
  }
}
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne $module} {
    fail link "$instance is not an instance of $module"
  } elseif {![llength [get_cells -quiet $instance/*]]} {
    fail link "$instance ($module) holds no cells"
  }
}
if {"link" in $failed} {
  error "the flat netlist of illite_ioc did not link"
}
line "  illite_ioc linked flat, [llength [get_cells -hierarchical -filter {is_hierarchical == 0}]] leaf cells"
line

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A driver whose net has no load may be missing from the SPEF (an unused
# macro output, for example), so it counts apart.
if {!$no_spef} {
  step "parasitics"
  set messages [capture {
    read_spef $::env(FLAT_SPEF_illite_ioc)
    foreach {instance module} $partitions {
      read_spef -path $instance $::env(FLAT_SPEF_$module)
    }
  }]
  set spef_warnings [llength [warnings $messages]]

  step "annotation"
  set annotation [capture {report_parasitic_annotation -report_unannotated}]
  set unannotated {}
  set partial {}
  set section ""
  foreach text [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $text]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially} $text]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $text -> name] && $section ne ""} {
      lappend $section $name
    }
  }
  set loaded {}
  foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] && $net ne "NULL" &&
        [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }

  line "Parasitic annotation"
  line [format "  %-38s %8d" "drivers without parasitics, loaded" [llength $loaded]]
  line [format "  %-38s %8d" "drivers without parasitics, no load" [expr {[llength $unannotated] - [llength $loaded]}]]
  line [format "  %-38s %8d" "drivers with partial parasitics" [llength $partial]]
  line [format "  %-38s %8d" "SPEF reader warnings" $spef_warnings]
  foreach name [lrange [concat $loaded $partial] 0 9] {
    line "    $name"
  }
  if {[llength $loaded] > $unannotated_limit} {
    fail parasitics "[llength $loaded] loaded drivers have no parasitics (limit $unannotated_limit)"
  }
  if {[llength $partial] > $unannotated_limit} {
    fail parasitics "[llength $partial] drivers have partial parasitics (limit $unannotated_limit)"
  }
  line
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The partitions' own constraints derate their typical-only register files
# by 10%. The top's constraints hold no such cell, so the flat run adds it.
step "constraints"
set messages [capture {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
  if {$overlay ne ""} {
    read_sdc $overlay
  }
  set_propagated_clock [all_clocks]
}]

line "Constraints"
foreach message [warnings $messages] {
  fail constraints $message
}
step "check_setup"
set setup_messages [capture {check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks}]
foreach message [lrange [split [string trim $setup_messages] \n] 0 9] {
  fail constraints "check_setup: $message"
}
if {"constraints" ni $failed} {
  line "  read without warnings, check_setup clean"
}
line

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
step "slack"
line "Slack"
line [format "  %-6s %12s %14s %12s" check "worst (ps)" "total (ps)" violating]
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack -$min_max]
  if {$worst > 1e20} {
    line [format "  %-6s %12s %14s %12s" $check none - -]
    fail $check "no $check check is timed"
    continue
  }
  set total [sta::total_negative_slack -$min_max]
  set count [sta::endpoint_violation_count $min_max]
  line [format "  %-6s %12s %14s %12d" $check [ps $worst] [ps $total] $count]
  if {$worst < 0} {
    fail $check "$count endpoints violate $check, worst [ps $worst] ps"
  }
}
line

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------
# A path crosses a boundary when it starts in one level and ends in another.
# The worst path of every endpoint is sorted by its levels. A -through search
# over the partition pins would retime the whole design twice for each check.
set endpoints [sta::endpoints]

foreach {check min_max} {setup max hold min} {
  step "worst $check paths"
  set rows [path_rows [find_timing_paths -path_delay $min_max -sort_by_slack \
                         -group_path_count $path_count -endpoint_path_count 1]]
  line "Worst $check paths"
  path_table [lrange $rows 0 [expr {$path_count - 1}]]
  line

  set crossing {}
  foreach pin $endpoints {
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $min_max]
    if {$path eq "NULL" || [$path slack] > 1e10} {
      continue
    }
    set launch [$path start_path]
    if {$launch eq "NULL"} {
      continue
    }
    set from [$launch pin]
    if {[level_of $from] ne [level_of $pin]} {
      lappend crossing [list [sta::time_sta_ui [$path slack]] [level_of $from] [level_of $pin] \
                          [get_full_name $from] [get_full_name $pin]]
    }
  }
  set crossing [lsort -real -index 0 $crossing]
  line "Worst $check paths across partition boundaries ([llength $crossing] endpoints)"
  path_table [lrange $crossing 0 [expr {$path_count - 1}]]
  line
}

# ---------------------------------------------------------------------------
# Clock latency
# ---------------------------------------------------------------------------
# Latency of each register clock pin, midway between its early and late
# arrival and counted from the clock's own edge. Macros are clocked early on
# purpose, so they are left out.
step "clock latency"
set latency {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach min_max {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      break
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
  }
  if {[llength $times] != 2} {
    incr unclocked
    continue
  }
  dict lappend latency [list $clock [level_of $pin]] [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

line "Clock latency at register clock pins (ps)"
line [format "  %-9s %-9s %9s %8s %8s %8s" clock level registers min mean max]
foreach clock [lsort -unique [lmap key [dict keys $latency] {lindex $key 0}]] {
  set means {}
  set all {}
  foreach level $levels {
    if {![dict exists $latency [list $clock $level]]} {
      continue
    }
    set times [dict get $latency [list $clock $level]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $level $mean
    lappend all {*}$times
    line [format "  %-9s %-9s %9d %8s %8s %8s" $clock $level [llength $times] \
      [ps [tcl::mathfunc::min {*}$times]] [ps $mean] [ps [tcl::mathfunc::max {*}$times]]]
  }
  if {[dict size $means] > 1} {
    set order [lsort -real -stride 2 -index 1 $means]
    line "  $clock skew across levels: [ps [expr {[lindex $order end] - [lindex $order 1]}]] ps between\
      means ([lindex $order 0] to [lindex $order end-1]),\
      [ps [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]] ps between extremes"
  }
}
foreach {instance module} $partitions {
  if {![dict exists $latency [list clk $instance]]} {
    fail clocks "clk reaches no register of $instance"
  }
}
if {$unclocked} {
  fail clocks "$unclocked register clock pins have no propagated clock"
}
line

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
step "done"
line "Failed checks: [expr {[llength $failed] ? [join $failed {, }] : {none}}]"
if {$no_spef} {
  line "FLAT TIMING UNPARASITIC"
  set status 2
} elseif {[llength $failed]} {
  line "FLAT TIMING FAIL"
  set status 1
} else {
  line "FLAT TIMING PASS"
  set status 0
}
close $report
exit $status
