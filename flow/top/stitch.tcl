# ----------------------------------------------------------------------------
# stitch.tcl: scan chains by clock-gate leaf, side and location
# ----------------------------------------------------------------------------

read_db $::env(TOP_IN)
source flow/top/bands.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(2.7 * $dbu)}]
set pitch [expr {round($column_pitch * $dbu)}]

# ----------------------------------------------------------------------------
# Clock and leaf of each flop
# ----------------------------------------------------------------------------

# Before the tree a flop's clock net is a port's net or a clock gate's
# output, so the search climbs through gates and buffers to a port. The
# nearest gate on the way is the flop's leaf; a flop with none has its
# port's free clock as its leaf.
proc clock_source {net} {
  global clock_sources
  set key [$net getName]
  if {[info exists clock_sources($key)]} {
    return $clock_sources($key)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  set leaf "free $port"
  if {$port eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "stitch.tcl: clock net $key has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set port [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
      set leaf [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      lassign [clock_source [[$inst findITerm A] getNet]] port leaf
    } else {
      error "stitch.tcl: clock net $key is driven by $master"
    }
  }
  set clock_sources($key) [list $port $leaf]
  return $clock_sources($key)
}

# The registers at both ends of chains 8 to 11 belong to those chains and
# stay out of chains 0 to 7. They are found by their RTL names.
set end_registers {}
for {set slice 0} {$slice < 4} {incr slice} {
  foreach register {scan_in_q scan_out_q} {
    set inst [$block findInst "$register\\\[$slice\\\]\$_DFF_P_"]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      error "stitch.tcl: no scan flop $register\[$slice\]"
    }
    dict set end_registers [$inst getName] $inst
  }
}

# Flops below the middle of the slice row are south, the rest north, as
# the clock tree stage splits the gates and the free clock
set middle [expr {round(($slice_y + $slice_height / 2) * $dbu)}]

set domains {clk {} axi_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $end_registers [$inst getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] port leaf
  if {![dict exists $domains $port]} {
    error "stitch.tcl: [$inst getName] is clocked from $port"
  }
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y < $middle ? "south" : "north"}]
  dict lappend domains $port [list $x $y $inst $leaf $side [expr {$x / $pitch}]]
}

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
      lappend order $flop
    }
    set east_bound [expr {!$east_bound}]
  }
  return $order
}

# Flops of one side are grouped by leaf within each column of the die
# (a slice and its bank pairs). Columns are taken in turn, and within a
# column the groups go by mean height, north in one column and south in
# the next. Each group is walked as a snake, so a scan link joins flops of
# different leaves only where one group ends and the next begins.
proc side_order {flops band east north} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [lindex $flop 5] $flop
  }
  set order {}
  foreach column [lsort -integer -[expr {$east ? "increasing" : "decreasing"}] [dict keys $columns]] {
    set groups {}
    foreach flop [dict get $columns $column] {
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
    foreach group [lsort -real -[expr {$north ? "increasing" : "decreasing"}] -index 0 $ranked] {
      lappend order {*}[snake [lindex $group 1] $band $north]
    }
    set north [expr {!$north}]
  }
  return $order
}

# The south side is walked from east to west, ending northward in its
# west column, and the north side from west to east, starting northward,
# so the one chain that holds flops of both sides goes north across the
# slice row at its west end, beside the scan ports. Returns the two walks.
proc domain_order {flops band} {
  set south   {}
  set north   {}
  set columns {}
  foreach flop $flops {
    if {[lindex $flop 4] eq "south"} {
      lappend south $flop
      dict set columns [lindex $flop 5] 1
    } else {
      lappend north $flop
    }
  }
  set south_first [expr {[dict size $columns] % 2}]
  return [list [side_order $south $band 0 $south_first] [side_order $north $band 1 1]]
}

# ----------------------------------------------------------------------------
# Chains 0 to 6 on clk, chain 7 on axi_clk
# ----------------------------------------------------------------------------

# The clk flops are cut into seven chains of equal length. Chains 8 to 11
# run through the slices' own chains in the RTL, and only the SI pins of
# their end registers are connected here.
#
# scan_out has the func mode's 500 ps output budget, which a north flop
# missed across the slice row's unbuffered wire (run scan-order-1). A chain
# that would end in the north therefore ends on one of the last south
# flops of the walk instead, which stand in the west column near the scan
# ports. Its second crossing is then a scan link, which has a whole cycle.
proc cut_chains {walks count} {
  lassign $walks south north
  for {set spare 0} {$spare <= min([llength $south], $count)} {incr spare} {
    set tail  [lrange $south [expr {[llength $south] - $spare}] end]
    set order [concat [lrange $south 0 end-$spare] $north]
    set edge  [expr {[llength $south] - $spare}]
    set total [expr {[llength $order] + $spare}]
    set chains {}
    set start  0
    for {set chain 0} {$chain < $count} {incr chain} {
      set length [expr {(($chain + 1) * $total) / $count - ($chain * $total) / $count}]
      set stop   [expr {$start + $length}]
      if {$stop > $edge && [llength $tail]} {
        set stop    [expr {$stop - 1}]
        set members [concat [lrange $order $start [expr {$stop - 1}]] [lrange $tail 0 0]]
        set tail    [lrange $tail 1 end]
      } else {
        set members [lrange $order $start [expr {$stop - 1}]]
      }
      lappend chains $members
      set start $stop
    }
    if {$start == [llength $order] && [llength $tail] == 0} {
      set north_ends 0
      foreach members $chains {
        if {[lindex $members end 4] eq "north"} {
          incr north_ends
        }
      }
      if {$north_ends == 0 || $spare == min([llength $south], $count)} {
        return $chains
      }
    }
  }
  error "stitch.tcl: no cut of [expr {[llength $south] + [llength $north]}] flops into $count chains"
}

set chains {}
set chain  0
foreach members [cut_chains [domain_order [dict get $domains clk] $band] 7] {
  dict set chains $chain $members
  incr chain
}
dict set chains 7 [lindex [cut_chains [domain_order [dict get $domains axi_clk] $band] 1] 0]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# The RTL ties scan_out[7:0] low. Their tie nets are collected and dropped
# once nothing reads them.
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

proc place_of {x y} {
  global dbu
  return [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

dict for {chain order} $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }

  # Each link between the two sides is listed, ports counted in the south
  set previous [list "scan_in\[$chain\]" south]
  set leaves   0
  set leaf     ""
  foreach flop $order {
    lassign $flop x y inst flop_leaf side
    connect_input [$inst findITerm SI] $net
    set net [source_net $block [$inst findITerm QN] "scan_chain${chain}_[$inst getName]"]
    if {$side ne [lindex $previous 1]} {
      puts "stitch.tcl: chain $chain crosses the slice row from [lindex $previous 0] to [$inst getName] [place_of $x $y]"
    }
    if {$flop_leaf ne $leaf} {
      incr leaves
      set leaf $flop_leaf
    }
    set previous [list "[$inst getName] [place_of $x $y]" $side]
  }
  if {[lindex $previous 1] ne "south"} {
    puts "stitch.tcl: chain $chain crosses the slice row from [lindex $previous 0] to scan_out\[$chain\]"
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old  [$port getNet]
  if {$old ne "NULL" && $old ne $net} {
    dict set tie_nets [$old getName] $old
    $port disconnect
  }
  $port connect $net

  set clock [expr {$chain == 7 ? "axi_clk" : "clk"}]
  puts "stitch.tcl: chain $chain holds [llength $order] flops on $clock ($leaves leaf groups)"
}

# ----------------------------------------------------------------------------
# Slice chains
# ----------------------------------------------------------------------------

# An end register's SI takes the net on its D, so that it loads the chain's
# bit in shift as in capture and adds one flop to its chain. The inverter
# that synthesis puts on one side of it then lies on the chain in both
# modes, so the register does not invert the chain.
dict for {name inst} $end_registers {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    error "stitch.tcl: end register $name has no D net"
  }
  connect_input [$inst findITerm SI] $data
}

# Chain 8 + s enters scan_in_q[s] from scan_in[8 + s], u_slice<s> at
# scan_in[0], leaves its chain 0 into its chain 1 and ends on scan_out_q[s]
# and scan_out[8 + s], all in the RTL. The connection is checked on the
# nets, and its length counted from the slice netlist, whose two chains the
# slice flow splits evenly.
set channel [open $::env(TOP_SLICE_NETLIST) r]
set slice_flops [regexp -all -line {^\s*SDFH\w+\s} [read $channel]]
close $channel
if {$slice_flops == 0} {
  error "stitch.tcl: $::env(TOP_SLICE_NETLIST) holds no scan flop"
}

proc same_net {first second} {
  return [expr {$first ne "NULL" && $first eq $second}]
}

proc passes_through {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Synthesis and timing-driven placement may have put inverters or buffers on
# these nets, so a pin is traced back through them to its source net, or on
# to its port or register pin
proc source_side {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![passes_through [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc load_side {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![passes_through [[lindex $loads 0] getInst]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

for {set slice 0} {$slice < 4} {incr slice} {
  set chain      [expr {8 + $slice}]
  set inst       [$block findInst u_slice$slice]
  set first      [dict get $end_registers "scan_in_q\\\[$slice\\\]\$_DFF_P_"]
  set last       [dict get $end_registers "scan_out_q\\\[$slice\\\]\$_DFF_P_"]
  set scan_in    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out   [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$inst eq "NULL"} {
    error "stitch.tcl: no instance u_slice$slice"
  }
  if {[same_net $scan_in [source_side [[$first findITerm D] getNet]]] &&
      [same_net [[$first findITerm QN] getNet] [source_side [[$inst findITerm "scan_in\[0\]"] getNet]]] &&
      [same_net [[$inst findITerm "scan_out\[0\]"] getNet] [source_side [[$inst findITerm "scan_in\[1\]"] getNet]]] &&
      [same_net [load_side [[$inst findITerm "scan_out\[1\]"] getNet]] [[$last findITerm D] getNet]] &&
      [same_net [load_side [[$last findITerm QN] getNet]] $scan_out]} {
    puts "stitch.tcl: chain $chain holds [expr {$slice_flops + 2}] flops on clk\
      (2 end registers, u_slice$slice chains 0 and 1)"
  } else {
    puts "stitch.tcl: WARNING chain $chain does not run through scan_in_q\[$slice\], u_slice$slice and\
      scan_out_q\[$slice\] in the netlist"
  }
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

# Every scan flop's SI is now driven
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "stitch.tcl: $open scan flops have no SI driver"
}

source flow/top/chain_check.tcl

write_db $::env(TOP_OUT)
