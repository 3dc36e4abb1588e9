# ----------------------------------------------------------------------------
# stitch.tcl: scan chains by location, one clock a chain
# ----------------------------------------------------------------------------

read_db $::env(TOP_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(2.7 * $dbu)}]

# ----------------------------------------------------------------------------
# Clock of each flop
# ----------------------------------------------------------------------------

# Before the tree a flop's clock net is a port's net or a clock gate's
# output, so the search climbs through gates and buffers to a port.
proc clock_port {net} {
  global clock_ports
  set key [$net getName]
  if {[info exists clock_ports($key)]} {
    return $clock_ports($key)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "stitch.tcl: clock net $key has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set port [clock_port [[$inst findITerm A] getNet]]
    } else {
      error "stitch.tcl: clock net $key is driven by $master"
    }
  }
  set clock_ports($key) $port
  return $port
}

set domains {clk {} axi_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "stitch.tcl: [$inst getName] is clocked from $port"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# ----------------------------------------------------------------------------
# Slice chains
# ----------------------------------------------------------------------------

# Each slice has two chains of its own, split evenly by the slice flow. A
# top chain takes one of them as its last segment, so the slice chains are
# counted from the slice netlist to balance the top's share.
set channel [open $::env(TOP_SLICE_NETLIST) r]
set slice_flops [regexp -all -line {^\s*SDFH\w+\s} [read $channel]]
close $channel
if {$slice_flops == 0} {
  error "stitch.tcl: $::env(TOP_SLICE_NETLIST) holds no scan flop"
}

set slice_chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_slice"} {
    continue
  }
  foreach index {0 1} {
    set input  [$inst findITerm "scan_in\[$index\]"]
    set output [$inst findITerm "scan_out\[$index\]"]
    lassign [$input getAvgXY] found x y
    set length [expr {$index == 0 ? ($slice_flops + 1) / 2 : $slice_flops / 2}]
    lappend slice_chains [list $x $input $output $length "[$inst getName] chain $index"]
  }
}
if {[llength $slice_chains] != 8} {
  error "stitch.tcl: expected eight slice chains, found [llength $slice_chains]"
}
set slice_chains [lsort -real -index 0 $slice_chains]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A band of flops 2.7 um tall is walked east, the next one west, and so on
proc snake {flops band north} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set order {}
  set east_bound 1
  foreach row [lsort -integer -[expr {$north ? "increasing" : "decreasing"}] [dict keys $rows]] {
    set direction [expr {$east_bound ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer $direction -index 0 [dict get $rows $row]] {
      lappend order [lindex $flop 2]
    }
    set east_bound [expr {!$east_bound}]
  }
  return $order
}

# A stripe runs north in its west half and back south in its east half, so
# the chain starts and ends near the south, where the slices sit.
proc stripe_order {flops band} {
  set flops [lsort -integer -index 0 $flops]
  set split [expr {[llength $flops] / 2}]
  return [concat \
    [snake [lrange $flops 0 [expr {$split - 1}]] $band 1] \
    [snake [lrange $flops $split end] $band 0]]
}

# ----------------------------------------------------------------------------
# Chains 0 to 10 on clk, chain 11 on axi_clk
# ----------------------------------------------------------------------------

# The clk flops are cut into eleven stripes across the die. The slice chains,
# west to east, close the stripes 0, 1, 3, 4, 6, 7, 9 and 10, which then hold
# fewer of the top's own flops, so that every chain has the same length.
set clk_chains   11
set clk_flops    [lsort -integer -index 0 [dict get $domains clk]]
set slice_total  [tcl::mathop::+ {*}[lmap chain $slice_chains {lindex $chain 3}]]
set chain_target [expr {double([llength $clk_flops] + $slice_total) / $clk_chains}]

set slice_of {}
foreach rank {0 1 2 3 4 5 6 7} {
  dict set slice_of [expr {round($rank * 10.0 / 7)}] [lindex $slice_chains $rank]
}

set chains {}
set start  0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set share $chain_target
  if {[dict exists $slice_of $chain]} {
    set share [expr {$share - [lindex [dict get $slice_of $chain] 3]}]
  }
  set stop [expr {$chain == $clk_chains - 1 ? [llength $clk_flops] : $start + round($share)}]
  dict set chains $chain [stripe_order [lrange $clk_flops $start [expr {$stop - 1}]] $band]
  set start $stop
}
dict set chains 11 [stripe_order [dict get $domains axi_clk] $band]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# The RTL ties the top's scan_out ports and the slices' scan_in pins low.
# Their tie nets are collected and dropped once nothing reads them.
set tie_nets {}

proc source_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc connect_input {iterm net} {
  global tie_nets
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne $net} {
    dict set tie_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
}

dict for {chain order} $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }

  foreach inst $order {
    connect_input [$inst findITerm SI] $net
    set net [source_net $block [$inst findITerm QN] "scan_chain${chain}_[$inst getName]"]
  }
  set length [llength $order]
  set detail "[llength $order] of the top"

  if {[dict exists $slice_of $chain]} {
    lassign [dict get $slice_of $chain] x input output slice_length name
    connect_input $input $net
    set net [source_net $block $output "scan_chain${chain}_slice"]
    incr length $slice_length
    append detail " and $slice_length in $name"
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old  [$port getNet]
  if {$old ne "NULL" && $old ne $net} {
    dict set tie_nets [$old getName] $old
    $port disconnect
  }
  $port connect $net

  set clock [expr {$chain == 11 ? "axi_clk" : "clk"}]
  puts "stitch.tcl: chain $chain holds $length flops on $clock ($detail)"
}

# ----------------------------------------------------------------------------
# Tie cells left without loads
# ----------------------------------------------------------------------------

set removed 0
dict for {name net} $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "stitch.tcl: $removed tie cells removed"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Every scan flop's SI is now driven, and every scan port is on a chain
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "stitch.tcl: $open scan flops have no SI driver"
}

write_db $::env(TOP_OUT)
