# ---------------------------------------------------------------------------
# scan_tb.tcl : writes the shift testbench of one placed netlist
# ---------------------------------------------------------------------------
# tclsh scan_tb.tcl NETLIST CHAINS TESTBENCH
lassign $argv netlist_file chains_file tb_file

# ---------------------------------------------------------------------------
# Ports of the netlist's module
# ---------------------------------------------------------------------------
set handle [open $netlist_file]
set text [read $handle]
close $handle
if {![regexp {(?n)^module\s+(\S+)} $text -> top]} {
  error "no module in $netlist_file"
}
# Partitions' modules follow the level's own, with ports of their own
set text [string range $text 0 [string first "\nendmodule" $text]]
set ports {}
foreach {line direction high low name} [regexp -all -inline \
    {(?n)^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $text] {
  dict set ports $name [list $direction $high $low]
}
unset text

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Each chain: scan port bit, clock, length and members from scan_in
set chains {}
set handle [open $chains_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) (\d+)} $line -> bit out_bit clock length]} {
    if {$bit != $out_bit} {
      error "chain scan_in\[$bit\] ends on scan_out\[$out_bit\]"
    }
    lappend chains [dict create bit $bit clock $clock length $length members {}]
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    set last [lindex $chains end]
    dict lappend last members [string map {\\ {}} $name]
    lset chains end $last
  }
}
close $handle
if {![llength $chains]} {
  error "no chain in $chains_file"
}

set longest 0
set clocks {}
foreach chain $chains {
  if {[llength [dict get $chain members]] != [dict get $chain length]} {
    error "scan_in\[[dict get $chain bit]\] lists [llength [dict get $chain members]] flops for a length of [dict get $chain length]"
  }
  set longest [expr {max($longest, [dict get $chain length])}]
  if {[dict get $chain clock] ni $clocks} {
    lappend clocks [dict get $chain clock]
  }
}
foreach clock $clocks {
  if {![dict exists $ports $clock]} {
    error "chain clock $clock is not a port of $top"
  }
}

# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------
# Each chain shifts PRBS-15 from its own seed until 64 bits past the longest
# chain. Its flops are compared with their places in the stream in each of
# the last 24 cycles, which shows two exchanged flops unless the stream bits
# at their places agree in all 24 (a chance of 2^-24).
set tail_bits 64
set snapshot_count 24
set cycles [expr {$longest + $tail_bits}]

set out [open $tb_file w]
puts $out "`timescale 1ns/1ps"
puts $out "module scan_tb;"
puts $out ""
puts $out "  localparam int CHAINS  = [llength $chains];"
puts $out "  localparam int LONGEST = $longest;"
puts $out "  localparam int CYCLES  = $cycles;"
puts $out ""

# Ports: clocks toggle, scan_en and test_mode high, scan_in from the streams,
# every other input low
set connections {}
dict for {name spec} $ports {
  lassign $spec direction high low
  set range [expr {$high eq "" ? "" : "\[$high:$low\] "}]
  if {$direction eq "input"} {
    set value [expr {$name in {scan_en test_mode} ? "'1" : "'0"}]
    puts $out "  reg  $range$name = $value;"
  } else {
    puts $out "  wire $range$name;"
  }
  lappend connections ".$name\($name\)"
}
puts $out ""
puts $out "  $top dut ("
puts $out "    [join $connections ",\n    "]"
puts $out "  );"
puts $out ""
foreach clock $clocks {
  puts $out "  always #5 $clock = ~$clock;"
}

puts $out {
  // Chain table and results
  int              length [CHAINS];
  int              port_bit [CHAINS];
  reg [CYCLES+1:1] stream [CHAINS];
  int              out_errors [CHAINS];
  int              first_out_error [CHAINS];
  int              flop_errors [CHAINS];
  string           first_flop_error [CHAINS];
  int              cycle;
  reg [14:0]       lfsr;

  // Value of the flop at POSITION (1 at scan_in) after CYCLE rising edges
  function automatic logic expected(int chain, int position, int at_cycle);
    return stream[chain][at_cycle - position + 1] ^ (position % 2 == 1);
  endfunction

  task automatic peek(int chain, int position, logic value, string name);
    string where;
    if (value !== expected(chain, position, cycle)) begin
      if (flop_errors[chain] == 0) begin
        $sformat(where, "position %0d (%s) at cycle %0d", position, name, cycle);
        first_flop_error[chain] = where;
      end
      flop_errors[chain]++;
    end
  endtask
}

# Chain setup, stream drive and scan_out compare, one line per chain
puts $out "  initial begin"
set index 0
foreach chain $chains {
  puts $out "    length\[$index\] = [dict get $chain length]; port_bit\[$index\] = [dict get $chain bit];"
  incr index
}
puts $out "  end"
puts $out ""
puts $out "  task automatic drive(int at_cycle);"
set index 0
foreach chain $chains {
  puts $out "    scan_in\[[dict get $chain bit]\] = stream\[$index\]\[at_cycle\];"
  incr index
}
puts $out "  endtask"
puts $out ""
puts $out "  task automatic compare;"
set index 0
foreach chain $chains {
  set bit [dict get $chain bit]
  puts $out "    if (cycle >= length\[$index\] && scan_out\[$bit\] !== expected($index, length\[$index\], cycle)) begin"
  puts $out "      if (out_errors\[$index\] == 0) first_out_error\[$index\] = cycle;"
  puts $out "      out_errors\[$index\]++;"
  puts $out "    end"
  incr index
}
puts $out "  endtask"
puts $out ""

puts $out "  task automatic peek_all;"
set index 0
foreach chain $chains {
  set position 0
  foreach name [dict get $chain members] {
    incr position
    puts $out "    peek($index, $position, dut.\\$name .QN, \"$name\");"
  }
  incr index
}
puts $out "  endtask"

puts $out "
  // PRBS-15, x^15 + x^14 + 1
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 15'h1 + 15'(chain * 4663);
      out_errors\[chain\] = 0;
      flop_errors\[chain\] = 0;
      for (int at_cycle = 1; at_cycle <= CYCLES + 1; at_cycle++) begin
        stream\[chain\]\[at_cycle\] = lfsr\[0\];
        lfsr = {lfsr\[0\] ^ lfsr\[1\], lfsr\[14:1\]};
      end
    end
  end

  // Inputs change at the falling edge, outputs are read just before it
  initial begin
    #1;
    drive(1);
    for (cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge [lindex $clocks 0]);
      compare;
      if (cycle > CYCLES - $snapshot_count) begin
        peek_all;
      end
      drive(cycle + 1);
    end
    report;
    \$finish;
  end

  task automatic report;
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (out_errors\[chain\] == 0 && flop_errors\[chain\] == 0) begin
        \$display(\"chain scan_in\[%0d\] length %0d PASS\", port_bit\[chain\], length\[chain\]);
      end else begin
        failed++;
        \$display(\"chain scan_in\[%0d\] length %0d FAIL\", port_bit\[chain\], length\[chain\]);
        if (out_errors\[chain\] != 0) begin
          \$display(\"  scan_out\[%0d\]: %0d of %0d cycles wrong, the first at cycle %0d\",
                   port_bit\[chain\], out_errors\[chain\], CYCLES - length\[chain\] + 1, first_out_error\[chain\]);
        end
        if (flop_errors\[chain\] != 0) begin
          \$display(\"  flops: %0d wrong over $snapshot_count snapshots, the first at %s\",
                   flop_errors\[chain\], first_flop_error\[chain\]);
        end
      end
    end
    \$display(\"shifted %0d cycles\", CYCLES);
    if (failed == 0) begin
      \$display(\"SCAN PASS\");
    end else begin
      \$display(\"SCAN FAIL\");
    end
  endtask

endmodule"
close $out
puts "testbench: [llength $chains] chains, $cycles cycles, clocks $clocks"
