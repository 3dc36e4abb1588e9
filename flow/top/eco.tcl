# ----------------------------------------------------------------------------
# eco.tcl: repair on the routed top's extracted parasitics
# ----------------------------------------------------------------------------

source flow/top/load.tcl

set ::clock_tree_built 1
read_sdc flow/shannon_corr.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set build $::env(TOP_BUILD)
set stage $::env(TOP_ECO_STAGE)
set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "eco.tcl: $::env(TOP_IN) holds no global route"
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The routed database was extracted in a session of its own (extract.tcl).
# extract_parasitics drops the detailed router's patches from the database
# in memory, and an incremental reroute after it found 5,481 untouched nets
# broken (checkConnectivity, then signal 11, run top-route-2).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_SPEF)
}

proc report_state {label} {
  puts "eco.tcl: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}

# Register clock pins over the leaves' limit at the slow corner
proc report_leaf_slew {label} {
  global block
  set over  0
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > 50.0} {
        incr over
      }
    }
  }
  puts [format "eco.tcl: %s: register clock pins %.1f ps at worst (slow), %d over 50 ps" $label $worst $over]
}

# ----------------------------------------------------------------------------
# Port reference at one corner
# ----------------------------------------------------------------------------

# Sign-off times each corner in a session of its own, against the register
# nearest that corner's mean clock arrival. With both corners loaded the
# SDC picks one register for both, and the second round read the cost port
# paths 30.6 ps better than sign-off's slow session (run top-route-8). With
# TOP_ECO_PORT_CORNER set, every port budget is added again against the
# register nearest that corner's mean, and each port path is timed against
# the worse of the two.
if {$::env(TOP_ECO_PORT_CORNER) ne ""} {
  set port_corner $::env(TOP_ECO_PORT_CORNER)
  foreach clock {clk axi_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means $port_corner]
    set nearest {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $port_corner]} {
        continue
      }
      set off [expr {abs([dict get $rising $name $port_corner] - $mean)}]
      if {$nearest eq {} || $off < [lindex $nearest 0]} {
        set nearest [list $off $pin]
      }
    }
    if {$nearest eq {}} {
      error "eco.tcl: no register of $clock rises at the $port_corner corner"
    }
    set reference($clock) [lindex $nearest 1]
    puts [format "eco.tcl: %s ports also against %s, %.1f ps off the %s mean" \
      $clock [get_full_name $reference($clock)] [sta::time_sta_ui [lindex $nearest 0]] $port_corner]
  }
  foreach {interface clock max_in max_out in_names out_names} $budgets {
    set outside [list -clock $clock -reference_pin $reference($clock) -add_delay]
    if {$in_names ne ""} {
      set inputs [get_ports $in_names -filter "direction == input"]
      set_input_delay  {*}$outside -max $max_in  $inputs
      set_input_delay  {*}$outside -min 0        $inputs
    }
    if {$out_names ne ""} {
      set outputs [get_ports $out_names -filter "direction == output"]
      set_output_delay {*}$outside -max $max_out $outputs
      set_output_delay {*}$outside -min 0        $outputs
    }
  }
}

# ----------------------------------------------------------------------------
# Hold margin between the clocks
# ----------------------------------------------------------------------------

# The AXI read data registers take status registers of clk through trees
# 165 ps apart at SS, and the second round's route moved the worst such
# path 13.7 ps from its estimate, from +10.0 to -3.7 ps (run top-route-8).
# TOP_ECO_CROSSING_HOLD adds that many ps to the SDC's 8 ps hold
# uncertainty between the two clocks, for this session's repair only.
if {$::env(TOP_ECO_CROSSING_HOLD) > 0} {
  set crossing_hold [expr {8 + $::env(TOP_ECO_CROSSING_HOLD)}]
  set_clock_uncertainty -hold $crossing_hold -from [get_clocks clk] -to [get_clocks axi_clk]
  set_clock_uncertainty -hold $crossing_hold -from [get_clocks axi_clk] -to [get_clocks clk]
}

report_state "before repair"
report_leaf_slew "before repair"

# ----------------------------------------------------------------------------
# Cells and connections before repair
# ----------------------------------------------------------------------------

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set masters {}
set cells   {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set cells   [$inst getName] [cell_state $inst]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Long leaves are formed again by place (leaves.tcl), and the new leaf nets
# and the nets above them are routed before the estimate. The ECO's second
# round (TOP_ECO_LEAVES = 0) repairs what the first round's route left,
# with every net extracted, after feeding the first round's pocket leaves
# from beside them (pockets.tcl).
if {$::env(TOP_ECO_LEAVES)} {
  source flow/top/leaves.tcl
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
} else {
  source flow/top/clock_nets.tcl
  source flow/top/pockets.tcl
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
}

# The resizer estimates each net it changes from its parasitics source. With
# the extracted file alone it had none, gave the new nets no wire (EST-0027)
# and judged its own repair met, while the rerouted database read setup
# -53.6 ps on a BUFx2 it had put on a 28.6 fF wire (run top-route-2). The
# incremental global route is made the source here, and the extracted
# parasitics are read again over its estimate for the nets left alone.
#
# Reading the extracted file drops the estimate of every net that it lacks,
# and new clock nets then read 15 ps of slew with no wire at all
# (top-route-7, section 5). The estimate of the nets that leaves.tcl made is
# therefore written out and appended to a copy of the extracted file, which
# is read in its place.
set estimate $build/${stage}_estimate.spef
set names    $build/${stage}_clock_nets.txt
foreach corner {slow fast} {
  file delete -force $build/${stage}_estimate_$corner.spef $build/${stage}_merged_$corner.spef
}
#
# The second round estimates from placement. The guides that the first
# round's route was written with do not reach every pin of every net, and
# repair_design stopped on one (RSZ-0074, net15598, a route to 14 of its 15
# pins, run top-route-8); its changes are few, and the extracted parasitics
# stand for every other net.
if {$::env(TOP_ECO_LEAVES)} {
  estimate_parasitics -global_routing -spef_file $estimate
} else {
  estimate_parasitics -placement -spef_file $estimate
}
set leaf_changed [concat $leaf_nets $leaf_parents]
if {[llength $leaf_changed] > 0} {
  set channel [open $names w]
  puts $channel [join $leaf_changed "\n"]
  close $channel
}
# The estimate is written a file a corner, named after it
foreach corner {slow fast} {
  set parasitics $::env(TOP_SPEF)
  if {[llength $leaf_changed] > 0} {
    set corner_estimate $build/${stage}_estimate_$corner.spef
    if {![file exists $corner_estimate]} {
      error "eco.tcl: estimate_parasitics wrote no $corner_estimate"
    }
    set parasitics $build/${stage}_merged_$corner.spef
    puts [exec python3 flow/top/spef_merge.py $::env(TOP_SPEF) $corner_estimate $names $parasitics]
  }
  read_spef -corner $corner $parasitics
}
report_leaf_slew "leaves on the global route's estimate"
report_state "extracted parasitics over the global route estimate"

# Margins for the detailed router's detours over the global route's
# estimate on the nets the repair makes. At 10% two pins left the route at
# 325.3 and 320.5 ps against the 320 ps limit at SS (run top-route-7).
repair_design -slew_margin 20 -cap_margin 10

set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 15 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]

# As at the tree stage, the pass limit counts endpoints visited
repair_hold -hold_margin 10 -max_buffer_percent 10 -max_passes 100000

# One tie cell for each load. A shared TIELO drove eight port buffers at
# 595 ps of slew (run top-cts-4), which repair_design leaves alone. Placed
# last, since repair_design crashed on the new tie nets at global route.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

report_state "after repair, on the resizer's estimate for the changed nets"
report_leaf_slew "after repair"

# Only new and resized cells move in legalisation, the leaf buffers having
# been legalised where leaves.tcl moved them
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {500 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed or one of its cells is new,
# resized or moved. Every other net keeps its detailed wires.
proc net_changed {net} {
  global cells connections
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [cell_state $inst]} {
      return 1
    }
  }
  return 0
}

# The incremental global route takes up the detailed wires of each net
# whose pins the repair changed, when it updates that net's route for the
# resizer's estimate (seen on the slice's routed database: a buffer put
# before one load left its net and the new net without wires once the
# route was updated). Those nets are counted here; the detailed router
# routes every net that has no wires.
set taken_up 0
set renamed [lmap name $leaf_changed {string range $name 0 end-4}]
foreach name [dict keys $connections] {
  if {$name in $renamed} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    incr taken_up
  }
}
puts "eco.tcl: $taken_up nets lost their wires to the incremental global route, [llength $renamed] clock nets replaced"

# Nets whose pins changed or whose cells are new, resized or moved, for the
# stage's record. The detailed route that follows (eco_route.tcl) routes
# every signal net again on the guides.
set changed 0
set kept    0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" || [net_changed $net]} {
    incr changed
  } else {
    incr kept
  }
}
puts "eco.tcl: $changed nets changed by the repair, $kept unchanged"

global_route -end_incremental -allow_congestion
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The repaired database is routed in a session of its own (eco_route.tcl)
write_db $::env(TOP_OUT)
