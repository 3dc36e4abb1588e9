# ----------------------------------------------------------------------------
# global_place.tcl: timing-driven global placement and scan stitching
# ----------------------------------------------------------------------------

source   $::env(SLICE_FLOW)/load.tcl
read_sdc $::env(SLICE_SDC)

set_routing_layers -signal M2-M5 -clock M4-M5

# Timing-driven placement buffers scan_en, which reaches every flop, as one
# long chain. The repair stage builds its tree instead.
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# At the platform's density of 0.60 the routability loop diverged
# (GPL-0305) on this netlist; 0.50 spreads the reduction tree further.
global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.50

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Two chains of equal length, chain 0 on the west half of the flops and
# chain 1 on the east half. Within a half the flops are grouped by their
# clock-gate leaf, the nearest gate on the clock net or the free clock.
# The groups of the half's west part go north by mean height and those of
# its east part come back south, each walked as a snake across bands
# 2.7 um tall, so a scan link joins two leaves only where groups meet.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(2.7 * $dbu)}]

proc clock_leaf {net} {
  global clock_leaves
  set key [$net getName]
  if {[info exists clock_leaves($key)]} {
    return $clock_leaves($key)
  }
  set leaf "free"
  if {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "global_place.tcl: clock net $key has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set leaf [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set leaf [clock_leaf [[$inst findITerm A] getNet]]
    } else {
      error "global_place.tcl: clock net $key is driven by $master"
    }
  }
  set clock_leaves($key) $leaf
  return $leaf
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst \
      [clock_leaf [[$inst findITerm CLK] getNet]]]
  }
}
set flops [lsort -integer -index 0 $flops]
set half  [expr {([llength $flops] + 1) / 2}]

proc snake {flops band north} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set order {}
  set east_bound [expr {$north ? 1 : 0}]
  foreach row [lsort -integer -[expr {$north ? "increasing" : "decreasing"}] [dict keys $rows]] {
    set direction [expr {$east_bound ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer $direction -index 0 [dict get $rows $row]] {
      lappend order [lindex $flop 2]
    }
    set east_bound [expr {!$east_bound}]
  }
  return $order
}

proc leaf_order {flops band north} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -[expr {$north ? "increasing" : "decreasing"}] -index 0 $ranked] {
    lappend order {*}[snake [lindex $group 1] $band $north]
  }
  return $order
}

# A flop's QN drives a port, directly or through one buffer or inverter
proc drives_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
          [llength [[$output getNet] getBTerms]] > 0} {
        return 1
      }
    }
  }
  return 0
}

foreach chain {0 1} {
  if {$chain == 0} {
    set members [lrange $flops 0 [expr {$half - 1}]]
  } else {
    set members [lrange $flops $half end]
  }
  set split [expr {[llength $members] / 2}]
  set order [concat \
    [leaf_order [lrange $members 0 [expr {$split - 1}]] $band 1] \
    [leaf_order [lrange $members $split end] $band 0]]

  # scan_out takes the last QN's net, so the chain ends on a flop whose QN
  # drives no port, directly or through one buffer or inverter. Once the
  # supply pins stood every 2.7 um, the east chain ended on the register of
  # tap_cost[15], whose inverter drives that port, and the floorplan check
  # found both ports at the chain's end.
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![drives_port [[[lindex $order $index] findITerm QN] getNet]]} {
      break
    }
  }
  if {$index < $last} {
    set end_flop [lindex $order $index]
    lset order $index [lindex $order $last]
    lset order $last  $end_flop
    puts "global_place.tcl: chain $chain ends on [$end_flop getName], whose QN drives no port"
  }

  # scan_in feeds the first SI, each QN the next SI, the last QN scan_out
  set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $source_net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $source_net
    set output [$inst findITerm QN]
    set source_net [$output getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $source_net
    }
  }

  # The RTL ties scan_out low. Move the port to the chain and drop the
  # tie cell if it drives nothing else.
  set port     [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$port getNet]
  $port disconnect
  $port connect $source_net
  if {$tied_net ne "NULL" && $tied_net ne $source_net} {
    set loads 0
    foreach iterm [$tied_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tied_net getBTerms]] == 0} {
      foreach iterm [$tied_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied_net
    }
  }
  set leaves 0
  set leaf   ""
  foreach inst $order {
    set flop_leaf [clock_leaf [[$inst findITerm CLK] getNet]]
    if {$flop_leaf ne $leaf} {
      incr leaves
      set leaf $flop_leaf
    }
  }
  puts "global_place.tcl: chain $chain holds [llength $order] flops ($leaves leaf groups)"
}

global_connect

write_db $::env(SLICE_OUT)
