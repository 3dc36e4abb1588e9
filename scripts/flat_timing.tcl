# ----------------------------------------------------------------------------
# flat_timing.tcl: flat timing of shannon_corr across its slices
# ----------------------------------------------------------------------------

# The SDC sets globals of its own, mode among them, so the session's mode
# goes by another name
set corner       $::env(FLAT_CORNER)
set session_mode $::env(FLAT_MODE)
set out_dir      $::env(FLAT_OUT)
set slices       {u_slice0 u_slice1 u_slice2 u_slice3}

if {$corner ni {slow fast}} {
  error "flat_timing.tcl: unknown corner $corner"
}
if {$session_mode ni {func shift shift_free}} {
  error "flat_timing.tcl: unknown mode $session_mode"
}

# Progress with elapsed time, for the session's log
set start_time [clock milliseconds]
proc stage {name} {
  global start_time
  puts [format "flat_timing.tcl: %-28s %6.1f s" $name [expr {([clock milliseconds] - $start_time) / 1000.0}]]
}

file mkdir $out_dir
set session  ${corner}_$session_mode
set scratch  $out_dir/$session.scratch
set failures {}
set notes    {}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]

set libraries {}
foreach vt {L R SL} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram7_64x256.lib

set top_netlist   $::env(FLAT_TOP_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef    $::env(FLAT_SLICE_SPEF)
set sdc           $::env(FLAT_SDC)

# Slice port budgets of the mode in ps: input and output maximum, then
# input and output minimum
lassign $::env(FLAT_BUDGETS) budget_input budget_output budget_input_hold budget_output_hold

set inputs [concat $libraries [list $top_netlist $slice_netlist $slice_spef $sdc]]
if {$top_spef ne "none"} {
  lappend inputs $top_spef
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "flat_timing.tcl: missing input [join $missing {, }]"
}

# The kit has one set of extraction rules, so a slow and a fast SPEF differ
# only in their date line. Only the file name tells the corner apart.
# File         design
foreach {spef design} [list \
  $top_spef    shannon_corr \
  $slice_spef  corr_slice \
] {
  if {$spef eq "none"} {
    continue
  }
  if {![regexp {_(slow|typical|fast)\.spef$} $spef -> named]} {
    error "flat_timing.tcl: $spef does not name its corner"
  }
  if {$named ne $corner} {
    error "flat_timing.tcl: $spef is the $named corner's parasitics, not the $corner corner's"
  }
  set channel [open $spef r]
  set header  [read $channel 2000]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> found] || $found ne $design} {
    error "flat_timing.tcl: $spef is not the parasitics of $design"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The RVT SIMPLE library has a timing group on an output port, which the
# platform silences too
suppress_msg 1212

foreach library $libraries {
  read_liberty $library
}

read_verilog $slice_netlist
read_verilog $top_netlist
link_design shannon_corr

foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {$instance eq "" || [$instance is_leaf] || [get_property $instance ref_name] ne "corr_slice"} {
    error "flat_timing.tcl: $slice is not a linked corr_slice"
  }
}

# Fill and tap cells have no Liberty and link as black boxes. Any other
# black box with a connected pin would hide its paths.
set black_boxes {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin net] ne "NULL"} {
      lappend black_boxes [get_full_name $instance]
      break
    }
  }
  $pins finish
}
if {[llength $black_boxes]} {
  lappend failures [list model "[llength $black_boxes] connected instances without a timing model, first [lindex $black_boxes 0]"]
}

stage "libraries and netlists read"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each read goes through a file, so that its warnings can be counted. A
# warning there is a net or pin that the netlist does not have.
proc read_parasitics {file log args} {
  sta::redirect_file_begin $log
  set status [catch {read_spef {*}$args $file} message]
  sta::redirect_file_end
  set channel [open $log r]
  set text    [read $channel]
  close $channel
  puts -nonewline $text
  if {$status} {
    error $message
  }
  return [regexp -all -line {^Warning} $text]
}

set spef_reads {}
if {$top_spef eq "none"} {
  lappend failures {development "no top parasitics (development run)"}
  lappend notes "The top's nets have no parasitics: this is a development run and its slacks are not valid."
} else {
  lappend spef_reads [list $top_spef top [read_parasitics $top_spef $scratch.spef.log]]
}
foreach slice $slices {
  lappend spef_reads [list $slice_spef $slice [read_parasitics $slice_spef $scratch.spef.log -path $slice]]
}
foreach read $spef_reads {
  lassign $read file level warnings
  if {$warnings} {
    lappend failures [list names "$warnings names in $file not found in $level"]
  }
}

# Flat connectivity across the hierarchy: every leaf pin and top port on the
# net of a pin, whichever level the net is named in
proc flat_pins {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    set term [$pin term]
    if {$term eq "NULL"} {
      return {}
    }
    set net [$term net]
    if {$net eq "NULL"} {
      return {}
    }
  }
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_hierarchical]} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# Reports escape the brackets of instance names, and some lists do not
proc find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin [string map {\\ {}} $name]]
  }
  if {$pin eq "NULL"} {
    error "flat_timing.tcl: pin $name not found"
  }
  return $pin
}

proc level_of {name} {
  if {[regexp {^(u_slice[0-3])/} $name -> slice]} {
    return $slice
  }
  return top
}

# A driver without a load (tie-off spares, dummy clock loads) has no net to
# annotate. Every other driver must have its parasitics, and only a
# development run may leave the top's nets out.
sta::redirect_file_begin $scratch.annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set channel [open $scratch.annotation r]
set lines   [split [read $channel] "\n"]
close $channel

set kind ""
set dangling 0
array set unannotated {}
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set kind full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
    set kind partial
  } elseif {[regexp {^  \S+$} $line] && $kind eq "partial"} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
    set pin [find_pin $name]
    set loads 0
    set levels [level_of $name]
    foreach other [flat_pins $pin] {
      if {[$other is_load]} {
        incr loads
        lappend levels [level_of [get_full_name $other]]
      }
    }
    if {!$loads} {
      incr dangling
      continue
    }
    set levels [lsort -unique $levels]
    if {[llength $levels] > 1} {
      set place boundary
    } else {
      set place [lindex $levels 0]
    }
    if {![info exists unannotated($kind,$place)]} {
      set unannotated($kind,$place) {}
    }
    lappend unannotated($kind,$place) $name
  } elseif {[string trim $line] ne ""} {
    error "flat_timing.tcl: unexpected annotation line '$line'"
  }
}

set annotation_lines {}
foreach key [lsort [array names unannotated]] {
  lassign [split $key ,] kind place
  set count [llength $unannotated($key)]
  lappend annotation_lines [format "%-8s %-9s %6d   %s" $place $kind $count [lindex $unannotated($key) 0]]
  if {$top_spef eq "none" && $place in {top boundary}} {
    continue
  }
  lappend failures [list parasitics "$count $place nets [expr {$kind eq "full" ? "without" : "with partial"}] parasitics"]
}

stage "parasitics read"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Sign-off's top run sees the slices and SRAMs as macros, and the SDC's
# helper leaves macros out of the mean clock arrival that places the top's
# port budgets. The flat netlist has no macros, so each definition of the
# helper's register list is wrapped to drop the slices' and SRAMs' pins,
# and the top's ports count from the same register as in sign-off.
set port_reference $::env(FLAT_PORT_REFERENCE)
if {$port_reference ni {top every}} {
  error "flat_timing.tcl: unknown port reference $port_reference"
}

# SRAM masters
set memories {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory]} {
    lappend memories [$cell name]
  }
}

# Top's own flops
set top_latency_calls 0
set top_latencies {
  incr ::top_latency_calls
  set found {}
  dict for {clock pins} [every_latency [concat $skip $::memories]] {
    dict for {pin corners} $pins {
      if {[::level_of [sta::get_full_name $pin]] eq "top"} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}

# Wrap after each source of the helper
proc restrict_helper {command code result operation} {
  global top_latencies
  if {[info procs ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[info body ::clock_arrival::latencies] eq $top_latencies} {
    return
  }
  if {[info procs ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} $top_latencies
}

# The SDC places its port budgets against the built tree. Sign-off's modes
# func and shift come from SIGNOFF_MODE, and shift_free is shift with the
# test controls let go, so that gated registers get their clock edges.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) [dict get {func func shift shift shift_free shift} $session_mode]
if {$port_reference eq "top"} {
  trace add execution source leave restrict_helper
}
read_sdc $sdc
if {$port_reference eq "top"} {
  trace remove execution source leave restrict_helper
  if {!$top_latency_calls} {
    error "flat_timing.tcl: the SDC placed its port budgets without the top's register list"
  }
}
set_propagated_clock [all_clocks]

# Port reference of each clock: the register nearest the mean, its rising
# latency, the mean and the registers counted, in ps
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  if {![regexp {^([^,]+),(.+)$} $key -> clock label]} {
    error "flat_timing.tcl: unreadable reference key $key"
  }
  set pin [set ::clock_arrival::chosen($key)]
  lassign [::clock_arrival::measure $clock] name pins means
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict size $means] != 1 || ![dict exists $rising $clock]} {
    error "flat_timing.tcl: no single-corner arrival for $clock at $label"
  }
  set mean    [expr {[lindex [dict values $means] 0] * 1e12}]
  set latency [expr {[lindex [dict values [dict get $rising $clock]] 0] * 1e12}]
  lappend references [list $clock $label $latency $mean [dict size $pins]]
}
foreach clock {clk axi_clk} {
  if {[lsearch -exact -index 0 $references $clock] < 0} {
    error "flat_timing.tcl: the SDC gave $clock no reference register"
  }
}

if {$session_mode eq "shift_free"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

set expected [dict get {func 0 shift 1 shift_free X} $session_mode]
foreach port {scan_en test_mode} {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value ne $expected} {
    error "flat_timing.tcl: $port is held at $value in mode $session_mode, expected $expected"
  }
}

stage "constraints read"

# ----------------------------------------------------------------------------
# Clocks at registers
# ----------------------------------------------------------------------------

# The active edge of a register's clock pin is the launching edge of its
# clock-to-output arc.
proc active_edge {cell} {
  global active_edges
  if {[info exists active_edges($cell)]} {
    return $active_edges($cell)
  }
  set edge ""
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      break
    }
  }
  if {$edge eq ""} {
    error "flat_timing.tcl: [$cell name] has no clock-to-output arc"
  }
  set active_edges($cell) $edge
  return $edge
}

proc ps {value} {
  return [format %.1f $value]
}

# Each slice's mean clock arrival at its flops, late for setup and early for
# hold, is the reference of its port budgets. SRAMs are left out of the
# mean, as sign-off leaves macros out of it.
set unclocked {}
foreach level [concat top $slices] {
  set late_sum($level)  0.0
  set early_sum($level) 0.0
  set registers($level) 0
}
foreach pin [all_registers -clock_pins] {
  set cell    [[$pin instance] liberty_cell]
  set edge    [active_edge $cell]
  set late    [get_property $pin arrival_max_$edge]
  set early   [get_property $pin arrival_min_$edge]
  set name    [get_full_name $pin]
  set level   [level_of $name]
  if {$late eq "-INF" || $early eq "INF"} {
    lappend unclocked $name
    continue
  }
  if {[get_property $cell is_memory]} {
    continue
  }
  set late_sum($level)  [expr {$late_sum($level) + $late}]
  set early_sum($level) [expr {$early_sum($level) + $early}]
  incr registers($level)
}
foreach level [concat top $slices] {
  set mean_late($level)  ""
  set mean_early($level) ""
  if {$registers($level)} {
    set mean_late($level)  [expr {$late_sum($level) / $registers($level)}]
    set mean_early($level) [expr {$early_sum($level) / $registers($level)}]
  }
}

stage "clocks at registers"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# An endpoint held constant by case analysis or a tie cell is listed apart.
# In shift, a clock gate whose SE is held at 1 passes no rising edge in
# OpenSTA, so flat_timing.py judges the endpoints left open there against
# the shift_free session of the same corner.
set endpoint_classes {constant undriven unconstrained}
foreach class $endpoint_classes {
  set endpoints($class) {}
}
# Unconstrained endpoints only: each finding is a message and its pins
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [find_pin $name]
    set drivers 0
    foreach other [flat_pins $pin] {
      if {[$other is_driver]} {
        incr drivers
      }
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend endpoints(constant) $name
    } elseif {!$drivers} {
      lappend endpoints(undriven) $name
    } else {
      lappend endpoints(unconstrained) $name
    }
  }
}

set open_endpoints [concat $endpoints(undriven) $endpoints(unconstrained)]
if {$session_mode eq "shift"} {
  lappend notes "Endpoints left unconstrained and register clock pins without their active edge are judged against the shift_free session by flat_timing.py."
} else {
  if {[llength $open_endpoints]} {
    lappend failures [list unconstrained "[llength $endpoints(undriven)] undriven and [llength $endpoints(unconstrained)] other unconstrained endpoints"]
  }
  if {[llength $unclocked]} {
    lappend failures [list unclocked "[llength $unclocked] register clock pins without their active edge"]
  }
}

set channel [open $out_dir/$session.endpoints w]
foreach class $endpoint_classes {
  foreach name $endpoints($class) {
    puts $channel "$class $name"
  }
}
foreach name $unclocked {
  puts $channel "unclocked $name"
}
close $channel

stage "unconstrained endpoints"

# ----------------------------------------------------------------------------
# Worst paths inside each level
# ----------------------------------------------------------------------------

proc worst_from_to {from to} {
  set slack(max) INF
  set slack(min) INF
  set path(max)  "no path"
  set path(min)  "no path"
  foreach end [find_timing_paths -from $from -to $to -path_delay min_max -group_path_count 1] {
    set delay [$end min_max]
    set value [get_property $end slack]
    if {$slack($delay) eq "INF" || $value < $slack($delay)} {
      set slack($delay) $value
      set path($delay)  "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
  }
  return [list $slack(max) $path(max) $slack(min) $path(min)]
}

set all_endpoints {}
foreach pin [sta::endpoints] {
  lappend all_endpoints [list [level_of [get_full_name $pin]] $pin]
}
foreach level [concat top $slices] {
  set level_clocks($level)    {}
  set level_endpoints($level) {}
}
foreach pin [all_registers -clock_pins] {
  lappend level_clocks([level_of [get_full_name $pin]]) $pin
}
foreach entry $all_endpoints {
  lassign $entry level pin
  lappend level_endpoints($level) $pin
}

set input_pins {}
foreach port [all_inputs -no_clocks] {
  lappend input_pins [sta::get_port_pin $port]
}
set output_pins {}
foreach port [all_outputs] {
  lappend output_pins [sta::get_port_pin $port]
}

set inside(top) [worst_from_to [concat $level_clocks(top) $input_pins] $level_endpoints(top)]

# Top's port paths, the part of the top's own paths that the port
# reference places
lassign [worst_from_to $input_pins $level_endpoints(top)] setup setup_path hold hold_path
lassign [worst_from_to $level_clocks(top) $output_pins] out_setup out_setup_path out_hold out_hold_path
if {$out_setup ne "INF" && ($setup eq "INF" || $out_setup < $setup)} {
  set setup      $out_setup
  set setup_path $out_setup_path
}
if {$out_hold ne "INF" && ($hold eq "INF" || $out_hold < $hold)} {
  set hold      $out_hold
  set hold_path $out_hold_path
}
set ports(top) [list $setup $setup_path $hold $hold_path]
foreach slice $slices {
  set inside($slice) [worst_from_to $level_clocks($slice) $level_endpoints($slice)]
}

stage "paths inside each level"

# ----------------------------------------------------------------------------
# Slice boundaries
# ----------------------------------------------------------------------------

# Every path into a slice passes a leaf load inside it on a net that crosses
# its edge, and every path out passes a leaf load outside. The worst slack at
# those loads is thus exact for each direction. The boundary net's wire is
# counted in the top's part: an input is split at the slice's first load and
# an output at the slice's last driver.
proc boundary_path {pin delay slice} {
  global scratch
  report_checks -through $pin -path_delay $delay -format full -digits 3 -no_line_splits > $scratch.path
  set channel [open $scratch.path r]
  set text    [read $channel]
  close $channel

  set number {(-?[0-9.]+)}
  set edges  [regexp -all -inline -line "^\\s*$number\\s+$number\\s+clock \\S+ \\((?:rise|fall) edge\\)" $text]
  if {![regexp -line {^Startpoint: (\S+)} $text -> start] ||
      ![regexp -line {^Endpoint: (\S+)} $text -> end] ||
      ![regexp -line "^\\s*$number\\s+slack" $text -> slack] ||
      ![regexp {^(.*?)\n\s*-?[0-9.]+\s+data arrival time} $text -> data] ||
      [llength $edges] != 6} {
    error "flat_timing.tcl: unreadable path report through [get_full_name $pin]"
  }

  # The capture edge less the setup uncertainty, or plus the hold one
  set uncertainty 0.0
  regexp -line "^\\s*$number\\s+$number\\s+clock uncertainty" $text -> uncertainty
  set capture [expr {[lindex $edges 5] - [lindex $edges 2] + $uncertainty}]

  set first ""
  set last  ""
  foreach {line delay_value time name} [regexp -all -inline -line "^\\s*$number\\s+$number\\s+\[v^\]\\s+(\\S+)" $data] {
    if {[string match $slice/* $name]} {
      if {$first eq ""} {
        set first $time
      }
      set last $time
    }
  }
  if {$first eq ""} {
    error "flat_timing.tcl: the path through [get_full_name $pin] never enters $slice"
  }
  return [list $start $end $slack $first $last $capture]
}

# Least and greatest so far, with INF and -INF standing for none
proc lower {name value} {
  upvar 1 $name least
  if {$least eq "INF" || $value < $least} {
    set least $value
  }
}

proc higher {name value} {
  upvar 1 $name greatest
  if {$greatest eq "-INF" || $value > $greatest} {
    set greatest $value
  }
}

proc worse {name slack pin} {
  upvar 1 $name worst
  if {[lindex $worst 0] eq "INF" || $slack < [lindex $worst 0]} {
    set worst [list $slack $pin]
  }
}

foreach slice $slices {
  foreach key {into,max into,min out,max out,min} {
    set boundary($slice,$key) {}
    set envelope($slice,$key) {}
  }
  if {$mean_late($slice) eq ""} {
    lappend failures [list unclocked "$slice has no clocked flop, so its boundary is not timed"]
    continue
  }

  set into_loads {}
  set out_nets   {}
  foreach hier_pin [get_pins $slice/*] {
    set inside_loads  {}
    set outside_loads {}
    set driver        ""
    foreach pin [flat_pins $hier_pin] {
      if {[sta::is_clock $pin]} {
        continue
      }
      set in_slice [string match $slice/* [get_full_name $pin]]
      if {[$pin is_load] && $in_slice} {
        lappend inside_loads $pin
      } elseif {[$pin is_load]} {
        lappend outside_loads $pin
      } elseif {[$pin is_driver] && $in_slice} {
        set driver $pin
      }
    }
    set direction [get_property $hier_pin direction]
    if {$direction eq "input"} {
      lappend into_loads {*}$inside_loads
    } elseif {$direction eq "output" && $driver ne ""} {
      lappend out_nets [list $driver $outside_loads]
    }
  }

  set late  $mean_late($slice)
  set early $mean_early($slice)

  # Into: the arrival at the slice's first load is the top's part, and the
  # latest (setup) or earliest (hold) arrival that the slice accepts there is
  # the slice's part
  set worst(into,max) {INF ""}
  set worst(into,min) {INF ""}
  set top_max   -INF
  set slice_min INF
  set top_min   INF
  set slice_max -INF
  foreach pin $into_loads {
    foreach edge {rise fall} {
      set slack [get_property $pin slack_max_$edge]
      if {$slack ne "INF"} {
        set arrival [expr {[get_property $pin arrival_max_$edge] - $late}]
        higher top_max   $arrival
        lower  slice_min [expr {$arrival + $slack}]
        worse  worst(into,max) $slack $pin
      }
      set slack [get_property $pin slack_min_$edge]
      if {$slack ne "INF"} {
        set arrival [expr {[get_property $pin arrival_min_$edge] - $early}]
        lower  top_min   $arrival
        higher slice_max [expr {$arrival - $slack}]
        worse  worst(into,min) $slack $pin
      }
    }
  }
  set envelope($slice,into,max) [list $top_max $slice_min]
  set envelope($slice,into,min) [list $top_min $slice_max]

  # Out: the arrival at the slice's last driver is the slice's part. The
  # top's part follows from the slack at the top's loads once the worst
  # path has given the capture edge.
  set worst(out,max) {INF ""}
  set worst(out,min) {INF ""}
  set slice_max -INF
  set sum_min   INF
  set slice_min INF
  set sum_max   -INF
  foreach net $out_nets {
    lassign $net driver loads
    foreach pin $loads {
      foreach edge {rise fall} {
        set slack [get_property $pin slack_max_$edge]
        if {$slack ne "INF"} {
          set arrival [expr {[get_property $driver arrival_max_$edge] - $late}]
          higher slice_max $arrival
          lower  sum_min   [expr {$arrival + $slack}]
          worse  worst(out,max) $slack $pin
        }
        set slack [get_property $pin slack_min_$edge]
        if {$slack ne "INF"} {
          set arrival [expr {[get_property $driver arrival_min_$edge] - $early}]
          lower  slice_min $arrival
          higher sum_max   [expr {$arrival - $slack}]
          worse  worst(out,min) $slack $pin
        }
      }
    }
  }

  # Worst path of each direction, split at the boundary
  foreach direction {into out} {
    foreach delay {max min} {
      lassign $worst($direction,$delay) slack pin
      set boundary($slice,$direction,$delay) {}
      if {$slack eq "INF"} {
        continue
      }
      lassign [boundary_path $pin $delay $slice] start end path_slack first last capture
      if {abs($path_slack - $slack) > 0.01} {
        error "flat_timing.tcl: path through [get_full_name $pin] has slack $path_slack, the pin $slack"
      }
      if {$delay eq "max"} {
        set reference $late
        set sign      1
      } else {
        set reference $early
        set sign      -1
      }
      if {$direction eq "into"} {
        set top_part   [expr {$first - $reference}]
        set slice_part [expr {$top_part + $sign * $slack}]
      } else {
        set slice_part [expr {$last - $reference}]
        set top_part   [expr {$capture - $slice_part - $sign * $slack}]
      }
      set boundary($slice,$direction,$delay) [list $slack $start $end $top_part $slice_part $capture]
    }
  }

  set envelope($slice,out,max) {-INF -INF}
  set envelope($slice,out,min) {INF INF}
  if {[llength $boundary($slice,out,max)]} {
    set envelope($slice,out,max) [list [expr {[lindex $boundary($slice,out,max) 5] - $sum_min}] $slice_max]
  }
  if {[llength $boundary($slice,out,min)]} {
    set envelope($slice,out,min) [list [expr {[lindex $boundary($slice,out,min) 5] - $sum_max}] $slice_min]
  }
}

stage "slice boundaries"

# ----------------------------------------------------------------------------
# Coverage and verdict
# ----------------------------------------------------------------------------

# Into, out and inside each slice, and the top alone, cover every path, so
# their worst must be the design's worst.
foreach delay {max min} {
  set global [sta::worst_slack_cmd $delay]
  if {$global > 1e29} {
    set global INF
  } else {
    set global [sta::time_sta_ui $global]
  }
  set parts {}
  foreach level [concat top $slices] {
    lappend parts [lindex $inside($level) [expr {$delay eq "max" ? 0 : 2}]]
  }
  foreach slice $slices {
    foreach direction {into out} {
      if {[llength $boundary($slice,$direction,$delay)]} {
        lappend parts [lindex $boundary($slice,$direction,$delay) 0]
      }
    }
  }
  set least INF
  foreach value $parts {
    if {$value ne "INF" && ($least eq "INF" || $value < $least)} {
      set least $value
    }
  }
  set design_worst($delay) $global
  if {$least ne $global && ($least eq "INF" || $global eq "INF" || abs($least - $global) > 0.01)} {
    lappend failures [list coverage "worst [expr {$delay eq "max" ? "setup" : "hold"}] slack [ps $global] lies outside the slice and top groups ([ps $least])"]
  }
}

set check_names {max setup min hold}
foreach level [concat top $slices] {
  foreach {delay check} $check_names {
    set slack [lindex $inside($level) [expr {$delay eq "max" ? 0 : 2}]]
    if {$slack ne "INF" && $slack < 0} {
      lappend failures [list $check "$level inside $check [ps $slack]"]
    }
  }
}
foreach slice $slices {
  foreach direction {into out} {
    foreach {delay check} $check_names {
      set path $boundary($slice,$direction,$delay)
      if {[llength $path] && [lindex $path 0] < 0} {
        lappend failures [list $check "$slice $direction $check [ps [lindex $path 0]]"]
      }
    }
  }
}

if {[llength $failures]} {
  set verdict FAIL
} else {
  set verdict PASS
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The top's part holds its budget when it is no later (setup) or no earlier
# (hold) than the budget. The slice's part of an input must accept at
# least that much, and its output must leave the rest.
proc budget_holds {direction delay top part budget allowed} {
  if {$direction eq "into" && $delay eq "max"} {
    return [expr {$top <= $budget && $part >= $allowed}]
  } elseif {$direction eq "into"} {
    return [expr {$top >= $budget && $part <= $allowed}]
  } elseif {$delay eq "max"} {
    return [expr {$top <= $budget && $part <= $allowed}]
  }
  return [expr {$top >= $budget && $part >= $allowed}]
}

proc slack_text {value} {
  if {$value eq "INF" || $value eq ""} {
    return "-"
  }
  return [ps $value]
}

set report [open $out_dir/$session.rpt w]
puts $report "Flat timing of shannon_corr, $corner corner, mode $session_mode"
puts $report ""
puts $report "Top netlist      $top_netlist"
puts $report "Top parasitics   $top_spef"
puts $report "Slice netlist    $slice_netlist"
puts $report "Slice parasitics $slice_spef (read once for each of [join $slices {, }])"
puts $report "Constraints      $sdc (SIGNOFF_MODE=$::env(SIGNOFF_MODE)[expr {$session_mode eq "shift_free" ? ", scan_en and test_mode free" : ""}])"
puts $report "Libraries        ASAP7 $process, LVT RVT SLVT; fakeram7_64x256 typical only, so paths through an SRAM are estimates"
puts $report "Clocks           propagated"
if {$port_reference eq "top"} {
  puts $report "Port reference   the top's own flops, without the slices' flops and the SRAMs, as in sign-off's top run"
} else {
  puts $report "Port reference   every flop of the flat netlist, the slices' included, unlike sign-off's top run"
}
foreach reference $references {
  lassign $reference clock label latency mean count
  puts $report [format "  %-8s %s, latency %s ps, mean %s ps over %d flops" $clock $label [ps $latency] [ps $mean] $count]
}
foreach note $notes {
  puts $report "Note             $note"
}
puts $report ""

puts $report "1 Worst slack (ps)"
puts $report ""
puts $report [format "%-9s %-7s %9s %9s   %s" Level Paths Setup Hold "Worst setup path"]
foreach slice $slices {
  foreach direction {into out} {
    set setup $boundary($slice,$direction,max)
    set hold  $boundary($slice,$direction,min)
    set path  [expr {[llength $setup] ? "[lindex $setup 1] -> [lindex $setup 2]" : "no path"}]
    puts $report [format "%-9s %-7s %9s %9s   %s" $slice $direction [slack_text [lindex $setup 0]] [slack_text [lindex $hold 0]] $path]
  }
  lassign $inside($slice) setup setup_path hold hold_path
  puts $report [format "%-9s %-7s %9s %9s   %s" $slice inside [slack_text $setup] [slack_text $hold] $setup_path]
}
lassign $inside(top) setup setup_path hold hold_path
puts $report [format "%-9s %-7s %9s %9s   %s" top own [slack_text $setup] [slack_text $hold] $setup_path]
lassign $ports(top) setup setup_path hold hold_path
puts $report [format "%-9s %-7s %9s %9s   %s" top ports [slack_text $setup] [slack_text $hold] $setup_path]
puts $report [format "%-9s %-7s %9s %9s" design all [slack_text $design_worst(max)] [slack_text $design_worst(min)]]
puts $report ""

puts $report "2 Slice port budgets (ps)"
puts $report ""
puts $report "Times count from the slice's mean clock arrival (late for setup, early for hold). The top's part of an"
puts $report "input is the arrival at the slice's first load, and the slice's part the latest (setup) or earliest (hold)"
puts $report "arrival that it accepts there. The slice's part of an output is the arrival at its last driver, and the"
puts $report "top's part the outside delay that the top's capture needs, as set_output_delay counts it. The budgets are"
puts $report "input $budget_input and output $budget_output (setup), input $budget_input_hold and output $budget_output_hold (hold). Worst path is the path of least"
puts $report "slack, split at the boundary. Envelope is the worst of each part over every boundary load, for one clock."
puts $report ""
puts $report [format "%-9s %-5s %-6s %-9s %9s %9s %9s %9s %9s   %s" Slice Dir Check Row Slack "Top" "Budget" "Slice" "Allowed" "Holds"]
foreach slice $slices {
  foreach direction {into out} {
    foreach {delay check} $check_names {
      set path $boundary($slice,$direction,$delay)
      if {![llength $path]} {
        puts $report [format "%-9s %-5s %-6s %-9s %9s" $slice $direction $check "worst" "no path"]
        continue
      }
      lassign $path slack start end top_part slice_part capture
      set budget  [dict get [list \
        into,max $budget_input \
        into,min $budget_input_hold \
        out,max  $budget_output \
        out,min  $budget_output_hold \
      ] $direction,$delay]
      if {$direction eq "into"} {
        set allowed $budget
      } else {
        set allowed [expr {$capture - $budget}]
      }
      lassign $envelope($slice,$direction,$delay) envelope_top envelope_slice
      foreach {row top part} [list worst $top_part $slice_part envelope $envelope_top $envelope_slice] {
        set holds [expr {[budget_holds $direction $delay $top $part $budget $allowed] ? "yes" : "no"}]
        set shown [expr {$row eq "worst" ? [ps $slack] : ""}]
        puts $report [format "%-9s %-5s %-6s %-9s %9s %9s %9s %9s %9s   %s" $slice $direction $check $row $shown [ps $top] [ps $budget] [ps $part] [ps $allowed] $holds]
      }
    }
  }
}
puts $report ""

puts $report "3 Constraint coverage"
puts $report ""
puts $report [format "%-40s %8d" "Unconstrained endpoints" [llength $open_endpoints]]
puts $report [format "%-40s %8d" "  without a driver" [llength $endpoints(undriven)]]
puts $report [format "%-40s %8d" "  other" [llength $endpoints(unconstrained)]]
puts $report [format "%-40s %8d" "Constant endpoints (excluded)" [llength $endpoints(constant)]]
puts $report [format "%-40s %8d" "Register clock pins without active edge" [llength $unclocked]]
puts $report [format "%-40s %8d" "Unloaded drivers (no net to annotate)" $dangling]
foreach read $spef_reads {
  lassign $read file level warnings
  puts $report [format "%-40s %8d" "Unmatched names, $level SPEF" $warnings]
}
puts $report ""
puts $report "Nets without parasitics by place and kind, with the first driver:"
if {[llength $annotation_lines]} {
  foreach line $annotation_lines {
    puts $report "  $line"
  }
} else {
  puts $report "  none"
}
puts $report "Every endpoint and clock pin counted above is listed in $session.endpoints."
puts $report ""
foreach level [concat top $slices] {
  if {$mean_late($level) eq ""} {
    puts $report [format "Mean clock arrival %-9s none, no flop is clocked" $level]
    continue
  }
  puts $report [format "Mean clock arrival %-9s late %9s  early %9s  over %d flops" $level [ps $mean_late($level)] [ps $mean_early($level)] $registers($level)]
}
puts $report ""

if {$verdict eq "PASS"} {
  puts $report "session $session: PASS"
} else {
  set texts {}
  foreach failure $failures {
    lappend texts [lindex $failure 1]
  }
  puts $report "session $session: FAIL ([join $texts {; }])"
}
close $report

# ----------------------------------------------------------------------------
# Result for flat_timing.py
# ----------------------------------------------------------------------------

set result [open $out_dir/$session.result w]
foreach slice $slices {
  foreach direction {into out} {
    foreach {delay check} $check_names {
      set path $boundary($slice,$direction,$delay)
      puts $result [join [list slack $slice $direction $check [expr {[llength $path] ? [lindex $path 0] : "INF"}]] \t]
      if {[llength $path]} {
        lassign $path slack start end top_part slice_part capture
        lassign $envelope($slice,$direction,$delay) envelope_top envelope_slice
        puts $result [join [list split $slice $direction $check $top_part $slice_part $envelope_top $envelope_slice $capture] \t]
      }
    }
  }
  lassign $inside($slice) setup setup_path hold hold_path
  puts $result [join [list slack $slice inside setup $setup] \t]
  puts $result [join [list slack $slice inside hold $hold] \t]
}
lassign $inside(top) setup setup_path hold hold_path
puts $result [join [list slack top own setup $setup] \t]
puts $result [join [list slack top own hold $hold] \t]
lassign $ports(top) setup setup_path hold hold_path
puts $result [join [list slack top ports setup $setup] \t]
puts $result [join [list slack top ports hold $hold] \t]
foreach reference $references {
  lassign $reference clock label latency mean count
  puts $result [join [list reference $clock $label [format %.3f $latency] [format %.3f $mean] $count] \t]
}
puts $result [join [list count unconstrained [llength $open_endpoints]] \t]
puts $result [join [list count constant [llength $endpoints(constant)]] \t]
puts $result [join [list count unclocked [llength $unclocked]] \t]
foreach failure $failures {
  puts $result [join [concat failure $failure] \t]
}
puts $result [join [list verdict $verdict] \t]
close $result

file delete $scratch.spef.log $scratch.annotation $scratch.path
puts "flat_timing.tcl: session $session [string tolower $verdict]"
