# ----------------------------------------------------------------------------
# eco_route.tcl: detailed route of the repaired top
# ----------------------------------------------------------------------------

read_db $::env(TOP_IN)

set build  $::env(TOP_BUILD)
set block  [ord::get_db_block]
set retry  $::env(TOP_RETRY)
set output $::env(TOP_ROUTE_LOG)

# The router can stop on DRT-1231 at a pin of an untouched net beside a new
# cell. Each stop adds the pin's net to the retry list, and the next
# session takes up its wires before routing. Retries run in sessions of
# their own: in run top-route-5, two detailed routes after a stop in the
# same session began at 9,373 and 9,837 violations against 5,825 for a
# first route (top-route-4), and the second stalled at 4,462 from its
# fourth pass to its last.
set taken_up 0
if {[file exists $retry]} {
  set channel [open $retry r]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route.tcl: no net $name from $retry"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken_up
    }
  }
  close $channel
}
puts "eco_route.tcl: $taken_up nets of earlier stops taken up"

set_routing_layers -signal M2-M7 -clock M4-M7

# The error names only the message's number, and the session's log is not
# yet written out when the router stops, so its output is also copied to a
# file of its own, read for the pin.
utl::teeFileBegin $output
set failed [catch {
  detailed_route \
    -output_drc           $build/5_3_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose              1
} message]
utl::teeFileEnd

if {$failed} {
  if {![string match *DRT-1231* $message]} {
    error "eco_route.tcl: detailed_route stopped: $message"
  }
  set channel [open $output r]
  set found   [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {[llength $found] == 0} {
    error "eco_route.tcl: DRT-1231 without a pin in $output"
  }
  set pin_name [lindex $found end]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  # The database keeps the escaped brackets of the router's name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco_route.tcl: no cell $inst_name for DRT-1231"
  }
  set net [[$inst findITerm $term_name] getNet]
  set channel [open $retry a]
  puts $channel [$net getName]
  close $channel
  error "eco_route.tcl: stopped on $pin_name, net [$net getName] added to $retry"
}

check_antennas -report_file $build/5_3_eco_antennas.rpt

write_db $::env(TOP_OUT)
