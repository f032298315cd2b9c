#!/usr/bin/env tclsh
# ---------------------------------------------------------------------------
# generate_pins.tcl : generates the north order and every level's pin files
# ---------------------------------------------------------------------------
# Run it with tclsh whenever a port list or the floorplan plan changes, and commit
# the files it writes beside it.

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root
source flow/config/illite_ioc_floorplan.tcl

# ---------------------------------------------------------------------------
# Port lists
# ---------------------------------------------------------------------------
proc evaluate {text} {
  global param
  regsub -all {\m([A-Za-z_]\w*)\M} $text {$param(\1)} text
  expr $text
}

set handle [open rtl/ioc_pkg.sv]
set package [read $handle]
close $handle
foreach {match name value} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*([^;]+);} $package] {
  set param($name) [evaluate $value]
}

# Each port as {name direction msb lsb}, msb empty for a scalar
proc read_ports {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "module" $text]
  set header [string range $text $start [string first ");" $text $start]]
  set ports {}
  foreach line [split $header \n] {
    if {[regexp {^\s*(input|output)\s+logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)} $line -> direction msb lsb name]} {
      if {$msb ne ""} {
        set msb [evaluate $msb]
        set lsb [evaluate $lsb]
      }
      lappend ports [list $name $direction $msb $lsb]
    }
  }
  return $ports
}

# Bit names of one port, least significant first
proc port_bits {ports name} {
  foreach port $ports {
    lassign $port port_name direction msb lsb
    if {$port_name ne $name} {
      continue
    }
    if {$msb eq ""} {
      return [list $name]
    }
    set bits {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  error "port $name not found"
}

set ports(illite_ioc) [read_ports rtl/top/illite_ioc.sv]
set ports(ioc_fabric) [read_ports rtl/fabric/ioc_fabric.sv]
set ports(ioc_slice)  [read_ports rtl/slice/ioc_slice.sv]

# ---------------------------------------------------------------------------
# Tracks and their use
# ---------------------------------------------------------------------------
# Offsets and pitches of the ASAP7 make_tracks script. Every partition origin
# is a whole number of tracks from the die origin, so one formula serves all.
array set track_offset {M3 0.009 M4 0.012 M5 0.012 M7 0.016}
array set track_pitch  {M3 0.036 M4 0.048 M5 0.048 M7 0.064}

proc track_position {layer index} {
  expr {$::track_offset($layer) + $index * $::track_pitch($layer)}
}

proc track_index {layer position} {
  expr {int(round(($position - $::track_offset($layer)) / $::track_pitch($layer)))}
}

# Tracks taken on each edge, and tracks closed to pins by the top's M7 straps
array set taken {}
array set closed {}

proc take {level edge layer index name column} {
  global taken pins
  set key "$level $edge $layer"
  if {[info exists taken($key,$index)]} {
    error "$name and $taken($key,$index) on one $layer track of $level $edge"
  }
  set taken($key,$index) $name
  set position [format %.3f [track_position $layer $index]]
  lappend pins($level) [list $name $edge $layer $position $column]
}

# Nearest track to a position that is open and has gap-1 free tracks either side
proc take_near {level edge layer position low high gap name column} {
  global taken closed
  set key "$level $edge $layer"
  set target [track_index $layer $position]
  set low_index  [expr {int(ceil(($low  - $::track_offset($layer)) / $::track_pitch($layer)))}]
  set high_index [expr {int(floor(($high - $::track_offset($layer)) / $::track_pitch($layer)))}]
  for {set step 0} {$step <= $high_index - $low_index} {incr step} {
    foreach index [list [expr {$target - $step}] [expr {$target + $step}]] {
      if {$index < $low_index || $index > $high_index || [info exists closed($key,$index)]} {
        continue
      }
      set free 1
      for {set near [expr {$index - $gap + 1}]} {$near < $index + $gap} {incr near} {
        if {[info exists taken($key,$near)]} {
          set free 0
          break
        }
      }
      if {$free} {
        take $level $edge $layer $index $name $column
        return $index
      }
    }
  }
  error "no $layer track left for $name on the $edge edge of $level"
}

# Spread pins evenly over a window of tracks, in the given order
proc spread {level edge layer names first count gap column} {
  set number [llength $names]
  set step [expr {double($count) / $number}]
  set low  [track_position $layer $first]
  set high [track_position $layer [expr {$first + $count - 1}]]
  for {set index 0} {$index < $number} {incr index} {
    set position [track_position $layer [expr {$first + int(($index + 0.5) * $step)}]]
    take_near $level $edge $layer $position $low $high $gap [lindex $names $index] $column
  }
}

# ---------------------------------------------------------------------------
# Columns
# ---------------------------------------------------------------------------
# Track numbers are counted from the die origin of the top. Columns 0 to 127
# lie west of the centre segment and 128 to 255 east of it.
set middle_track [track_index M5 $crossbar_middle]
set centre_first [expr {$middle_track - $centre_tracks / 2}]
set centre_last  [expr {$centre_first + $centre_tracks - 1}]

for {set column 0} {$column < 256} {incr column} {
  if {$column < 128} {
    set column_first($column) [expr {$centre_first - $column_tracks * (128 - $column)}]
  } else {
    set column_first($column) [expr {$centre_last + 1 + $column_tracks * ($column - 128)}]
  }
}
set fabric_origin_x [lindex $block_origin(u_fabric) 0]

# ---------------------------------------------------------------------------
# Top north edge
# ---------------------------------------------------------------------------
set pins(illite_ioc) {}

# M7 straps of the top grid
set keep_out [expr {$landing_width / 2 + 0.016 + 0.032}]
set key "illite_ioc north M7"
for {set strap $landing_offset} {$strap < $top_die_width} {set strap [expr {$strap + $landing_pitch / 2}]} {
  for {set index [track_index M7 [expr {$strap - $keep_out}]]} {$index <= [track_index M7 [expr {$strap + $keep_out}]]} {incr index} {
    if {abs([track_position M7 $index] - $strap) < $keep_out} {
      set closed($key,$index) 1
    }
  }
}

# Track of slot s out of n, evenly across a column
proc slot {first s n} {
  expr {$first + int(($s + 0.5) * $::column_tracks / $n)}
}

# Data columns: socket data on M5 in nine slots (forward data of the four
# ports, a byte enable, write data of the four ports), DMA data on M7. Byte
# enables sit in the odd columns of their own byte.
for {set column 0} {$column < 256} {incr column} {
  set first $column_first($column)
  for {set port 0} {$port < 4} {incr port} {
    take illite_ioc north M5 [slot $first $port 9] "skt${port}_fwd_data\[$column\]" $column
    take illite_ioc north M5 [slot $first [expr {$port + 5}] 9] "skt${port}_wr_data\[$column\]" $column
  }
  set byte [expr {$column / 8}]
  set place [expr {$column % 8}]
  if {$place % 2 == 1} {
    set port [expr {$place / 2}]
    take illite_ioc north M5 [slot $first 4 9] "skt${port}_wr_be\[$byte\]" $column
  }
  set left  [track_position M5 $first]
  set width [expr {$column_tracks * $track_pitch(M5)}]
  set right [expr {$left + $width}]
  take_near illite_ioc north M7 [expr {$left + 0.25 * $width}] $left $right 2 "dma_data\[$column\]" $column
  take_near illite_ioc north M7 [expr {$left + 0.75 * $width}] $left $right 2 "dma_data\[[expr {$column + 256}]\]" $column
  if {$place == 2} {
    take_near illite_ioc north M7 [expr {$left + 0.5 * $width}] $left $right 2 "dma_be\[$byte\]" $column
  }
  if {$place == 6} {
    take_near illite_ioc north M7 [expr {$left + 0.5 * $width}] $left $right 2 "dma_be\[[expr {$byte + 32}]\]" $column
  }
}

# Centre segment on M5: socket headers, each bit of a field on the four ports
# side by side
set header_fields {
  link_up peer_up
  snp_valid snp_kind snp_id snp_addr snp_credit
  rsp_valid rsp_kind rsp_id rsp_credit
  fwd_valid fwd_beat fwd_id fwd_credit
  wr_valid wr_beat wr_cnflt wr_addr wr_credit
  isn_valid isn_id isn_addr isn_credit
  isr_valid isr_kind isr_id isr_credit
}
set headers {}
foreach field $header_fields {
  set width [llength [port_bits $ports(illite_ioc) skt0_$field]]
  for {set bit 0} {$bit < $width} {incr bit} {
    for {set port 0} {$port < 4} {incr port} {
      lappend headers [lindex [port_bits $ports(illite_ioc) skt${port}_$field] $bit]
    }
  }
}
spread illite_ioc north M5 $headers $centre_first $centre_tracks 2 centre

# Centre segment on M7: clk at the middle, the DMA header west of it and the
# completion east of it, four tracks apart
set middle $crossbar_middle
set centre_low  [track_position M5 $centre_first]
set centre_high [track_position M5 $centre_last]
set west_group [concat \
  [port_bits $ports(illite_ioc) dma_addr] [port_bits $ports(illite_ioc) dma_tag] \
  dma_valid dma_ready rst_n]
set east_group [concat clk cpl_valid cpl_ready [port_bits $ports(illite_ioc) cpl_tag]]
set count [llength $west_group]
for {set index 0} {$index < $count} {incr index} {
  set position [expr {$middle - ($count - $index) * 4 * $track_pitch(M7)}]
  take_near illite_ioc north M7 $position $centre_low $centre_high 2 [lindex $west_group $index] centre
}
for {set index 0} {$index < [llength $east_group]} {incr index} {
  set position [expr {$middle + $index * 4 * $track_pitch(M7)}]
  take_near illite_ioc north M7 $position $centre_low $centre_high 2 [lindex $east_group $index] centre
}
set north_order [lsort -real -index 3 $pins(illite_ioc)]

# ---------------------------------------------------------------------------
# Slice north edge
# ---------------------------------------------------------------------------
# Partition edges use tracks counted from the partition's origin. A slice's
# north edge has a centre segment for its headers and 256 columns either side
# of it: forward and write data on M5, line data of both beats and the byte
# enables on M3 between them. The fabric's south pins for each slice repeat
# this order above that slice, so wr and fwd data cross the top strip straight.
set pins(ioc_slice) {}

set slice_middle       [expr {$slice_width / 2}]
set slice_centre_first [expr {[track_index M5 $slice_middle] - $slice_centre_tracks / 2}]
set slice_centre_last  [expr {$slice_centre_first + $slice_centre_tracks - 1}]
for {set column 0} {$column < 256} {incr column} {
  if {$column < 128} {
    set slice_first($column) [expr {$slice_centre_first - $slice_column_tracks * (128 - $column)}]
  } else {
    set slice_first($column) [expr {$slice_centre_last + 1 + $slice_column_tracks * ($column - 128)}]
  }
}
if {[track_position M5 $slice_first(0)] < 0.5 ||
    [track_position M5 [expr {$slice_first(255) + $slice_column_tracks}]] > $slice_width - 0.5} {
  error "slice columns do not fit the slice's north edge"
}

for {set column 0} {$column < 256} {incr column} {
  set first $slice_first($column)
  set left  [track_position M5 $first]
  set width [expr {$slice_column_tracks * $track_pitch(M5)}]
  set right [expr {$left + $width - 0.001}]
  take ioc_slice north M5 [expr {$first + 1}] "fwd_data\[$column\]" $column
  take ioc_slice north M5 [expr {$first + $slice_column_tracks / 2 + 1}] "wr_data\[$column\]" $column
  take_near ioc_slice north M3 [expr {$left + $width / 6}] $left $right 2 "in_data\[$column\]" $column
  take_near ioc_slice north M3 [expr {$left + 5 * $width / 6}] $left $right 2 "in_data\[[expr {$column + 256}]\]" $column
  set byte [expr {$column / 8}]
  switch [expr {$column % 8}] {
    1 { take_near ioc_slice north M3 [expr {$left + $width / 2}] $left $right 2 "in_be\[$byte\]" $column }
    3 { take_near ioc_slice north M3 [expr {$left + $width / 2}] $left $right 2 "wr_be\[$byte\]" $column }
    5 { take_near ioc_slice north M3 [expr {$left + $width / 2}] $left $right 2 "in_be\[[expr {$byte + 32}]\]" $column }
  }
}

# Centre segment: every other north port in declaration order, alternately on
# M5 and M3, and clk at the middle on M5
set slice_side {scan_en test_mode scan_in scan_out}
set slice_columns {in_data in_be fwd_data wr_data wr_be}
set slice_centre {}
foreach port $ports(ioc_slice) {
  set name [lindex $port 0]
  if {$name eq "clk" || $name in $slice_side || $name in $slice_columns} {
    continue
  }
  lappend slice_centre {*}[port_bits $ports(ioc_slice) $name]
}
take_near ioc_slice north M5 $slice_middle 0 $slice_width 2 clk centre
set on_m5 {}
set on_m3 {}
foreach bit $slice_centre {
  if {[llength $on_m5] <= [llength $on_m3]} {
    lappend on_m5 $bit
  } else {
    lappend on_m3 $bit
  }
}
spread ioc_slice north M5 $on_m5 $slice_centre_first $slice_centre_tracks 2 centre
set m3_first [track_index M3 [track_position M5 $slice_centre_first]]
set m3_count [expr {int($slice_centre_tracks * $track_pitch(M5) / $track_pitch(M3))}]
spread ioc_slice north M3 $on_m3 $m3_first $m3_count 2 centre

# West edge: scan and test pins at its north end (FP-5), three tracks apart
set names [list scan_en test_mode]
foreach in [port_bits $ports(ioc_slice) scan_in] out [port_bits $ports(ioc_slice) scan_out] {
  lappend names $in $out
}
set top_track [track_index M4 [expr {$slice_height - 0.54}]]
foreach name $names {
  take ioc_slice west M4 $top_track $name west
  incr top_track -3
}

# ---------------------------------------------------------------------------
# Fabric north and south edges
# ---------------------------------------------------------------------------
set pins(ioc_fabric) {}
set fabric_tracks [expr {int(round($fabric_origin_x / $track_pitch(M5)))}]

# North: under the top's socket pins, at the same x
foreach pin $north_order {
  lassign $pin name edge layer position column
  if {[string match skt* $name]} {
    take ioc_fabric north M5 [expr {[track_index M5 $position] - $fabric_tracks}] $name $column
  }
}

# South: above each slice, the fabric's pin for each slice pin that it serves,
# on the same layer and at the same x
proc fabric_name_of {name slice} {
  global ports
  if {![regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> port index]} {
    return ""
  }
  if {$index eq ""} {
    set index 0
  }
  switch -- $port {
    fwd_data - wr_data { return "slc_$port\[[expr {256 * $slice + $index}]\]" }
    wr_be             { return "slc_wr_be\[[expr {32 * $slice + $index}]\]" }
    slice_up          { return "slice_up\[$slice\]" }
    in_data - in_be - clk - fab_up { return "" }
  }
  if {[lsearch -index 0 $ports(ioc_fabric) slc_$port] < 0} {
    return ""
  }
  set width [llength [port_bits $ports(ioc_slice) $port]]
  return "slc_$port\[[expr {$slice * $width + $index}]\]"
}
foreach slice {0 1 2 3} {
  set shift [expr {[lindex $block_origin(u_slice$slice) 0] - $fabric_origin_x}]
  foreach pin $pins(ioc_slice) {
    lassign $pin name edge layer position column
    if {$edge ne "north"} {
      continue
    }
    set fabric_name [fabric_name_of $name $slice]
    if {$fabric_name eq ""} {
      continue
    }
    take ioc_fabric south $layer [track_index $layer [expr {$position + $shift}]] $fabric_name $column
  }
}

# South centre: clk at the middle of the south edge, over the channel between
# slices 1 and 2, and the fabric's other pins beside it
set fabric_middle [expr {$crossbar_middle - $fabric_origin_x}]
take_near ioc_fabric south M5 $fabric_middle 0 $fabric_width 2 clk centre
set fabric_rest {}
set placed_fabric {}
foreach pin $pins(ioc_fabric) {
  dict set placed_fabric [lindex $pin 0] 1
}
foreach port $ports(ioc_fabric) {
  set name [lindex $port 0]
  if {$name in {scan_en test_mode scan_in scan_out}} {
    continue
  }
  foreach bit [port_bits $ports(ioc_fabric) $name] {
    if {![dict exists $placed_fabric $bit]} {
      lappend fabric_rest $bit
    }
  }
}
set offset 4
foreach bit $fabric_rest {
  take_near ioc_fabric south M5 [expr {$fabric_middle + $offset * $track_pitch(M5)}] 0 $fabric_width 2 $bit centre
  set offset [expr {$offset > 0 ? -$offset : 4 - $offset}]
}

# West and east edges: test pins and chains 0 to 3 on the west, 4 to 7 on the
# east, at the middle of the fabric's height
set fabric_chains [llength [port_bits $ports(ioc_fabric) scan_in]]
set west_names [list scan_en test_mode]
set east_names {}
foreach in [port_bits $ports(ioc_fabric) scan_in] out [port_bits $ports(ioc_fabric) scan_out] {
  regexp {\[(\d+)\]} $in -> bit
  if {$bit < $fabric_chains / 2} {
    lappend west_names $in $out
  } else {
    lappend east_names $in $out
  }
}
foreach edge {west east} names [list $west_names $east_names] {
  set track [track_index M4 [expr {$fabric_height / 2 + 2 * [llength $names] * $track_pitch(M4)}]]
  foreach name $names {
    take ioc_fabric $edge M4 $track $name $edge
    incr track -4
  }
}

# ---------------------------------------------------------------------------
# Top west and east edges
# ---------------------------------------------------------------------------
# Chains of slice 0 and of the fabric's west half leave the west edge level
# with their partition pins, and those of the fabric's east half the east edge
# in the same way. Chains of slices 1 to 3 run along the top strip: slice 1's
# to the west edge, slices 2 and 3's to the east edge (FP-5).
set slice_chains [llength [port_bits $ports(ioc_slice) scan_in]]
set level_pins {}
proc level_with {level block base edge} {
  global pins block_origin track_pitch
  set shift [expr {int(round([lindex $block_origin($block) 1] / $track_pitch(M4)))}]
  foreach pin $pins($level) {
    lassign $pin name pin_edge layer position
    if {$pin_edge eq $edge && [regexp {^scan_(in|out)\[(\d+)\]$} $name -> way bit]} {
      take illite_ioc $edge M4 [expr {[track_index M4 $position] + $shift}] "scan_$way\[[expr {$base + $bit}]\]" $edge
    }
  }
}
level_with ioc_slice  u_slice0 0 west
level_with ioc_fabric u_fabric [expr {4 * $slice_chains}] west
level_with ioc_fabric u_fabric [expr {4 * $slice_chains}] east

proc chain_bits {first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}
set top_chain_first [expr {4 * $slice_chains + $fabric_chains}]
set top_chain_count [expr {[llength [port_bits $ports(illite_ioc) scan_in]] - $top_chain_first}]
set top_west [concat scan_en test_mode [chain_bits $slice_chains $slice_chains] \
  [chain_bits $top_chain_first $top_chain_count] ring_rst_n ring_clk]
foreach name {ring_in_valid ring_in_data ring_in_last ring_out_valid ring_out_data ring_out_last} {
  lappend top_west {*}[port_bits $ports(illite_ioc) $name]
}
set top_east [chain_bits [expr {2 * $slice_chains}] [expr {2 * $slice_chains}]]

lassign $top_strip_band strip_low strip_high
set first [track_index M4 [expr {$strip_low + 0.5}]]
set count [expr {[track_index M4 [expr {$strip_high - 0.5}]] - $first}]
spread illite_ioc west M4 $top_west $first $count 2 west
spread illite_ioc east M4 $top_east $first $count 2 east

# ---------------------------------------------------------------------------
# Every port placed exactly once
# ---------------------------------------------------------------------------
foreach level {illite_ioc ioc_fabric ioc_slice} {
  set placed {}
  foreach pin $pins($level) {
    set name [lindex $pin 0]
    if {[dict exists $placed $name]} {
      error "$name placed twice on $level"
    }
    dict set placed $name 1
  }
  foreach port $ports($level) {
    foreach bit [port_bits $ports($level) [lindex $port 0]] {
      if {![dict exists $placed $bit]} {
        error "$bit of $level has no place"
      }
    }
  }
  puts [format "%-11s %5d pins" $level [llength $pins($level)]]
}

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
set banner "# generated by flow/pins/generate_pins.tcl from rtl/ and flow/config/illite_ioc_floorplan.tcl"

set handle [open flow/pins/north_order.csv w]
puts $handle $banner
puts $handle "pin,layer,x_um,column"
foreach pin $north_order {
  lassign $pin name edge layer position column
  puts $handle "$name,$layer,$position,$column"
}
close $handle

foreach level {illite_ioc ioc_fabric ioc_slice} {
  set handle [open flow/pins/$level.csv w]
  puts $handle $banner
  puts $handle "pin,edge,layer,position_um,column"
  foreach pin [lsort -index 1 [lsort -real -index 3 $pins($level)]] {
    lassign $pin name edge layer position column
    if {$level eq "illite_ioc" && $edge eq "north"} {
      continue
    }
    puts $handle [join $pin ,]
  }
  close $handle
}

# Feed points on the M9 straps: every other VDD strap, and the VSS strap half
# a bump pitch east of it
set handle [open flow/pins/power_sources.toml w]
puts $handle $banner
puts $handle {[power]}
foreach {layer width spacing pitch offset} $grid_straps {
  if {$layer ne "M9"} {
    continue
  }
  set vss_offset [expr {$offset + $width + $spacing + $bump_pitch_x / 2}]
  foreach net {VDD VSS} first [list $offset $vss_offset] {
    set points {}
    for {set x $first} {$x < $top_die_width} {set x [expr {$x + $bump_pitch_x}]} {
      for {set y [expr {$bump_pitch_y / 2}]} {$y < $top_die_height} {set y [expr {$y + $bump_pitch_y}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
    puts $handle "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  }
}
close $handle
