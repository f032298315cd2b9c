# ---------------------------------------------------------------------------
# cts_repair.tcl : repair against the built clock tree
# ---------------------------------------------------------------------------
source flow/common.tcl
source flow/reports.tcl
source flow/port_chains.tcl
read_db $build_dir/cts/tree.odb
prepare_design

set out $build_dir/cts

# The port budgets count from the mean clock arrival at the registers once
# the tree is built
set ::clock_tree_built 1
read_flow_sdc
apply_regfile_spread
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup -corner ss > $out/skew_ss.rpt
report_clock_skew -hold  -corner ff > $out/skew_ff.rpt
report_clock_min_period >> $out/skew_ss.rpt

# ---------------------------------------------------------------------------
# Repair against the built tree
# ---------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin $hold_margin
# Hold buffers behind a strip port start beside the port's buffer in the
# strip; the repair puts them at the port on the north edge
if {[info exists strip_port_layer]} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set target ""
    foreach iterm [$net getITerms] {
      if {[string match strip_port_buffer* [[$iterm getInst] getName]]} {
        set target [[$iterm getInst] getLocation]
      }
    }
    # Inputs: port -> hold chain -> strip buffer; follow the chain from the port
    set frontier [list $net]
    set chain {}
    while {[llength $frontier]} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match hold* [$inst getName]] && [lsearch -exact $chain $inst] < 0} {
          lappend chain $inst
          lappend frontier [[$inst findITerm Y] getNet]
        }
        if {[$iterm isInputSignal] && [string match strip_port_buffer* [$inst getName]]} {
          set target [$inst getLocation]
        }
      }
    }
    if {$target eq "" || [llength $chain] == 0} {
      continue
    }
    foreach inst $chain {
      $inst setLocation {*}$target
      incr moved
    }
  }
  puts "strip ports: $moved hold buffers moved beside their port buffers"
}
if {[info exists port_chain_reach]} {
  pull_port_chains $port_chain_reach
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
write_stage_reports $out cts
write_db $out/cts.odb
