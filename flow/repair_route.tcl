# ---------------------------------------------------------------------------
# repair_route.tcl : detailed route of the repair stage's changed nets
# ---------------------------------------------------------------------------
# Sourced by repair.tcl in a session of its own for each attempt
# (REPAIR_ROUTE=1, 2, 3, flow/repair.sh). The first attempt reads
# repair_eco.odb, a later one repair_retry.odb.
#
# The router can stop with DRT-1231 on a pin none of whose access points lies
# in the routing window that holds it, on nets the repair did not touch (the
# B0 trial of revision 1, section 3 of its record; R54). The wires of every
# net on the cells within 5 um of that pin are then destroyed, the database
# written, and the route run again in a new session (exit code 3); should the
# same pin stop it once more, every signal wire is destroyed, the guides kept.
# R54 ran the second attempt in the session of the first: the router kept
# the first attempt's 2,969 markers, reported them after each of its 40
# passes, and the stage wrote a database that sign-off's routing check found
# clean (R55).
set out $build_dir/repair
set attempt $::env(REPAIR_ROUTE)
if {$attempt == 1} {
  read_db $out/repair_eco.odb
} else {
  read_db $out/repair_retry.odb
}
prepare_design
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set retried {}
if {[file exists $out/retried.txt]} {
  set handle [open $out/retried.txt]
  set retried [split [string trim [read $handle]] "\n"]
  close $handle
}

set route_iterations 40
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $out/route_drc.rpt \
    -droute_end_iter $route_iterations \
    -drc_report_iter_step 10 \
    -verbose 1
} result]
set messages [utl::teeStringEnd]

if {$failed} {
  # The router names every pin it finds without access point before it
  # stops: R59's first attempt named four scan-enable pins at once
  set pins {}
  foreach {all pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {
    if {[lsearch -exact $pins $pin_name] < 0} {
      lappend pins $pin_name
    }
  }
  if {![llength $pins]} {
    error "repair: detailed route failed: $result"
  }
  if {$attempt >= 3} {
    error "repair: detailed route stopped on [join $pins {, }] in attempt $attempt, the last"
  }
  set fresh {}
  foreach pin_name $pins {
    if {[lsearch -exact $retried $pin_name] < 0} {
      lappend fresh $pin_name
    }
  }
  set destroyed 0
  if {[llength $fresh]} {
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {5 * $dbu}]
    foreach pin_name $fresh {
      # The message names the pin as the database does, brackets escaped
      regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
      set pin_inst [$block findInst $inst_name]
      if {$pin_inst eq "NULL"} {
        set pin_inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$pin_inst eq "NULL"} {
        error "repair: no instance $inst_name for the pin that stopped the route"
      }
      set box [$pin_inst getBBox]
      set near 0
      foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] < [$box xMin] - $halo || [$other xMin] > [$box xMax] + $halo ||
            [$other yMax] < [$box yMin] - $halo || [$other yMin] > [$box yMax] + $halo} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr near
          }
        }
      }
      puts "repair: no access point at $pin_name, $near nets within 5 um to be routed anew"
      incr destroyed $near
    }
  } else {
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "repair: no access point at [join $pins {, }] again, $destroyed signal nets to be routed anew"
  }
  set retried [concat $retried $fresh]
  set handle [open $out/retried.txt w]
  puts $handle [join $retried "\n"]
  close $handle
  write_db $out/repair_retry.odb
  exit 3
}

# The stage fails on a route that keeps violations: fill, final and the
# hand-off views must not start from it (R54 ended 40 passes at 2,969)
set counts [regexp -all -inline {Number of violations = (\d+)} $messages]
if {![llength $counts]} {
  error "repair: the router reported no violation count"
}
set left [lindex $counts end]
if {$left > 0} {
  error "repair: detailed route left $left violations"
}
puts "repair: detailed route clean in attempt $attempt"
check_antennas -report_file $out/antennas.rpt
global_connect
write_db $out/repair_routed.odb
