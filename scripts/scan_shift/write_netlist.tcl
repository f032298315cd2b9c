# ---------------------------------------------------------------------------
# write_netlist.tcl : placed netlist of one level for the shift test
# ---------------------------------------------------------------------------
# Environment: SCAN_DB, SCAN_NETLIST, SCAN_CHAINS, and SCAN_SKIP ("BIT
# POSITION") to bypass one flop of a chain in memory for a failure case
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Chain members
# ---------------------------------------------------------------------------
set chains {}
set handle [open $::env(SCAN_CHAINS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain scan_in\[(\d+)\]} $line -> bit]} {
    set current $bit
    dict set chains $current {}
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict lappend chains $current $name
  }
}
close $handle

# ---------------------------------------------------------------------------
# Names given at the final stage
# ---------------------------------------------------------------------------
# The final stage renames a register named like a net (ev_stale[1] becomes
# ev_stale_reg[1]), so a listed name that is missing is looked up in that
# form, and the chains are written again with the names of this database
set renamed 0
dict for {bit members} $chains {
  set names {}
  foreach name $members {
    if {[$block findInst $name] eq "NULL"} {
      if {[regexp {^(.*)\\\[([0-9]+)\\\]$} $name -> base index]} {
        set final_name "${base}_reg\\\[${index}\\\]"
      } else {
        set final_name "${name}_reg"
      }
      if {[$block findInst $final_name] ne "NULL"} {
        puts "renamed at the final stage: $name is $final_name"
        set name $final_name
        incr renamed
      }
    }
    lappend names $name
  }
  dict set chains $bit $names
}
if {[info exists ::env(SCAN_CHAINS_OUT)] && $::env(SCAN_CHAINS_OUT) ne ""} {
  set in [open $::env(SCAN_CHAINS)]
  set out [open $::env(SCAN_CHAINS_OUT) w]
  while {[gets $in line] >= 0} {
    if {[regexp {^chain scan_in\[(\d+)\]} $line -> bit]} {
      puts $out $line
      foreach name [dict get $chains $bit] {
        puts $out "  $name"
      }
    } elseif {![regexp {^\s+\S+\s*$} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}

# ---------------------------------------------------------------------------
# Failure case
# ---------------------------------------------------------------------------
# The flop at POSITION takes the scan input of the flop before it, so the
# netlist chain is one stage shorter than its list
if {[info exists ::env(SCAN_SKIP)] && $::env(SCAN_SKIP) ne ""} {
  lassign $::env(SCAN_SKIP) bit position
  set members [dict get $chains $bit]
  set before [$block findInst [lindex $members [expr {$position - 2}]]]
  set skipped [$block findInst [lindex $members [expr {$position - 1}]]]
  set feed [[$before findITerm SI] getNet]
  [$skipped findITerm SI] disconnect
  [$skipped findITerm SI] connect $feed
  puts "case: scan_in\[$bit\] position $position [$skipped getName] takes the scan input of [$before getName]"
}

# ---------------------------------------------------------------------------
# Scan flop count and netlist
# ---------------------------------------------------------------------------
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set listed 0
set missing 0
dict for {bit members} $chains {
  incr listed [llength $members]
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      incr missing
      if {$missing <= 10} {
        puts "listed on scan_in\[$bit\] but no scan flop in the netlist: $name"
      }
    }
  }
}
puts "scan flops: $scan_flops in the netlist, $listed on the chains, $missing listed names not found"

write_verilog $::env(SCAN_NETLIST)
