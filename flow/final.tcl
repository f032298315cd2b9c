# ---------------------------------------------------------------------------
# final.tcl : extraction, hand-off views and final reports
# ---------------------------------------------------------------------------
source flow/common.tcl
source flow/reports.tcl
read_db $build_dir/fill/fill.odb
prepare_design

set out $build_dir/final
file mkdir $out

# ---------------------------------------------------------------------------
# Instances named like a net
# ---------------------------------------------------------------------------
# Synthesis names a register after the port that it drives (ev_stale[1] in
# the slice). In the SPEF, that net's internal node ev_stale[1]:8 then reads
# as a pin of the instance, and the parasitics do not load. Such instances
# take '_reg' ahead of their bit index (ev_stale_reg[1]).
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  # odb keeps an escaped name's brackets escaped (ev_stale\[1\])
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if {[$block findNet $plain] eq "NULL"} { continue }
  if {[regexp {^(.*)\\\[([0-9]+)\\\]$} $name -> base index]} {
    set new_name "${base}_reg\\\[${index}\\\]"
  } else {
    set new_name "${name}_reg"
  }
  set new_plain [string map {\\ ""} $new_name]
  if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_plain] ne "NULL"} {
    puts "ERROR: cannot rename instance $name: $new_name is taken"
    exit 1
  }
  $inst rename $new_name
  puts "final: instance $name renamed $new_name"
  incr renamed
}
puts "final: $renamed instances named like a net renamed"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Written before extraction, which drops the router's patch wires from the
# database
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
write_def $out/final.def
write_db $out/final.odb

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The kit has one extraction rule set, used for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
write_sdc -no_timestamp $out/final.sdc

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
write_stage_reports $out final
report_clock_skew -setup -corner ss > $out/skew_ss.rpt
report_clock_skew -hold  -corner ff > $out/skew_ff.rpt
