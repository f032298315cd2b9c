# ---------------------------------------------------------------------------
# cts.tcl : clock tree, post-tree repair and legalization
# ---------------------------------------------------------------------------
source flow/common.tcl
source flow/reports.tcl
source flow/clone_gates.tcl
source flow/restitch.tcl
source flow/tree_trim.tcl
read_db $build_dir/place/place.odb
prepare_design

set out $build_dir/cts
file mkdir $out

read_flow_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------------------
# Clock gates at the leaves
# ---------------------------------------------------------------------------
clone_clock_gates 24
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# LVT buffers throughout. The tree builder puts the register files on a tree
# of their own, which reaches them ahead of the flops that write them, so
# their 50 ps hold needs little repair.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_options {}
if {[info exists cts_balance_levels] && $cts_balance_levels} {
  lappend tree_options -balance_levels
}
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$tree_options
set_propagated_clock [all_clocks]
# A level that sets tree_trim_buffers takes that many delay buffers off each
# path from its clock port to its own registers (flow/tree_trim.tcl)
if {[info exists tree_trim_buffers]} {
  trim_tree_delay clk $tree_trim_buffers
}

# ---------------------------------------------------------------------------
# Register files ahead of their flops
# ---------------------------------------------------------------------------
# The tree builder balances the register files with the flops that write
# them, and the files need 50 ps of hold on every input. Each macro clock pin
# moves from its leaf buffer's output up the buffer chain, one level and more
# until its clock comes at least macro_lead ps ahead of the mean clock of the
# flops that launch its inputs, at most three levels, at the slow and at the
# fast corner, on placement estimates. Routing moved u_mask's clock 11.4 ps
# later against its flops than that estimate (-8.9 ps after the tree in
# R80, +2.5 ps at sign-off in R79 on the same sources), hence the lead of
# 12 ps. Buffers left without a load go.
set macro_lead 12.0
set macro_levels_max 3
set block [ord::get_db_block]
estimate_parasitics -placement

# Late and early clock arrival at a pin (an STA pin object)
proc clock_arrivals {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
    return ""
  }
  list $late $early
}

# Nets up the buffer chain from a clock pin: the net of level k is the input
# net of the k-th buffer above the pin, with the clock arrival at that input
proc chain_levels {iterm depth} {
  set levels {}
  set net [$iterm getNet]
  for {set k 1} {$k <= $depth} {incr k} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set arrival [clock_arrivals [get_pins [[$driver getInst] getName]/A]]
    if {$arrival eq ""} {
      break
    }
    set net [$input getNet]
    lappend levels [list $net $arrival]
  }
  return $levels
}

set macro_moves {}
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeregfile*"] {
  set inst [sta::sta_to_db_inst $cell]
  set name [get_full_name $cell]
  # Mean clock arrival of the flops that launch the file's inputs
  set data {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend data $pin
    }
  }
  set late_sum 0.0
  set early_sum 0.0
  set launches 0
  foreach start [expr {[llength $data] ? [get_fanin -to $data -startpoints_only -flat] : {}}] {
    if {![dict exists $register_clock_pins [get_full_name $start]]} {
      continue
    }
    set arrival [clock_arrivals $start]
    if {$arrival ne ""} {
      set late_sum [expr {$late_sum + [lindex $arrival 0]}]
      set early_sum [expr {$early_sum + [lindex $arrival 1]}]
      incr launches
    }
  }
  set chains {}
  set depth $macro_levels_max
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set levels [chain_levels $iterm $macro_levels_max]
    dict set chains $pin $levels
    set depth [expr {min($depth, [llength $levels])}]
  }
  if {$depth == 0} {
    puts "register file $name: clock pins not behind a buffer, left on their leaves"
    continue
  }
  # Fewest levels that bring the file macro_lead ahead at both corners; one
  # level where no launching flop is found
  set chosen [expr {$launches > 0 ? $depth : 1}]
  set offsets {}
  if {$launches > 0} {
    set late_mean [expr {$late_sum / $launches}]
    set early_mean [expr {$early_sum / $launches}]
    for {set k 1} {$k <= $depth} {incr k} {
      set late_worst -1e9
      set early_worst -1e9
      foreach pin {wclk rclk} {
        lassign [lindex [dict get $chains $pin] [expr {$k - 1}] 1] late early
        set late_worst [expr {max($late_worst, $late)}]
        set early_worst [expr {max($early_worst, $early)}]
      }
      set offset [expr {max($late_worst - $late_mean, $early_worst - $early_mean)}]
      lappend offsets [format %.1f $offset]
      if {$offset <= -$macro_lead} {
        set chosen $k
        break
      }
    }
  }
  puts "register file $name: $launches launching flops, offset by level [join $offsets {, }] ps, moved $chosen levels"
  foreach pin {wclk rclk} {
    lappend macro_moves [list $inst $pin [lindex [dict get $chains $pin] [expr {$chosen - 1}] 0]]
  }
}

# Every move is chosen before the first edit, while the timer is whole
foreach move $macro_moves {
  lassign $move inst pin target
  set iterm [$inst findITerm $pin]
  set leaf [$iterm getNet]
  $iterm disconnect
  $iterm connect $target
  # Buffers below the new net that are left without a load go
  set net $leaf
  while {$net ne $target} {
    set loads 0
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [[$net getFirstOutput] getInst]
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------
set chain_lengths [restitch_scan_chains $out/chains.txt]
puts "scan chains: $chain_lengths"
estimate_parasitics -placement

# The edits above destroyed cells and nets that this session's timer still
# holds, so repair runs in a session of its own (cts_repair.tcl).
write_db $out/tree.odb
