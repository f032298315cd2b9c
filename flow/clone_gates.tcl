# ---------------------------------------------------------------------------
# clone_gates.tcl : clock gate cloning by sink location
# ---------------------------------------------------------------------------

# A clock gate that drives a whole register bank sits at the root of a deep
# subtree, so the tree builder clocks it one subtree earlier than its
# registers, and that time comes out of the enable path. Each gate is copied
# once for every group of at most max_sinks registers, ordered along x, and a
# copy stands at the middle of its group.
proc clone_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set clones 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    set count [llength $sinks]
    if {$count <= $max_sinks} {
      continue
    }
    set groups [expr {int(ceil(double($count) / $max_sinks))}]
    set sinks [lsort -integer -index 0 $sinks]

    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
      set name "[$gate getName]_clone$group"
      set clone [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "[$gated getName]_clone$group"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      set x_sum 0
      set y_sum 0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $net
        incr x_sum $x
        incr y_sum $y
      }
      $clone setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
      $clone setPlacementStatus PLACED
      incr clones
    }

    # The original keeps the first group and moves to its middle
    set members [lrange $sinks 0 [expr {$count / $groups - 1}]]
    set x_sum 0
    set y_sum 0
    foreach member $members {
      lassign $member x y
      incr x_sum $x
      incr y_sum $y
    }
    $gate setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
  }
  puts "clone_clock_gates: $clones copies added"
  global_connect
  detailed_placement
}
