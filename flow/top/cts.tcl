# ----------------------------------------------------------------------------
# cts.tcl: register clock trees, macro clock pins and repair after them
# ----------------------------------------------------------------------------

source flow/top/load.tcl

# The trunks run on M5 and above at about 19 ohm/um, against the platform's
# 51 ohm/um estimate, so the tree is sized against M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Legalisation may move a cell up to 300 rows, so that buffers dropped into
# the plain slice channels reach the channels' ends.

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs and slices on a macro tree of their
# own, clocking the SRAMs well before the flops around them and the slices'
# flops after them. Their pins leave the net here and are hung on the
# register tree once it is built, each at the arrival that it needs.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    set pin [$inst findITerm clk]
  } elseif {$master eq "corr_slice"} {
    set pin [$inst findITerm clk]
  } else {
    continue
  }
  lappend macro_clocks [list $pin [$pin getNet] $master]
  $pin disconnect
}
puts "cts.tcl: [llength $macro_clocks] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock gates split by band
# ----------------------------------------------------------------------------

# Placement puts about half of each write queue entry in the south band,
# beside the target skid, and half in the crossbar channel, beside the
# queue's output register, so one clock gate would drive a branch over the
# slice row. Its clock pin then came about 260 ps before its registers and
# 500 ps before the register driving its enable (run top-cts-3). A gate whose
# registers lie in both bands gets a copy for the crossbar's share, with the
# same clock, enable and test enable, each placed among its own registers.
# The few registers beside the slice row's west end stay with the south
# band's gate: on the northern copy they made a five-level branch.
source flow/top/bands.tcl

set split 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set south {}
  set north {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y < $crossbar_y * $dbu} {
      lappend south $iterm
    } else {
      lappend north $iterm
    }
  }
  if {[llength $south] < 16 || [llength $north] < 16} {
    continue
  }

  set name  "[$inst getName]_north"
  set copy  [odb::dbInst_create $block [$inst getMaster] $name]
  foreach term {CLK ENA SE} {
    [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
  }
  set net [odb::dbNet_create $block ${name}_gclk]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach iterm $north {
    $iterm disconnect
    $iterm connect $net
  }

  foreach {gate sinks} [list $inst $south $copy $north] {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $gate setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    $gate setPlacementStatus PLACED
  }
  incr split
}
puts "cts.tcl: $split clock gates split between the south band and the crossbar"
detailed_placement -max_displacement {500 300}

# ----------------------------------------------------------------------------
# Port-fed clock gates, one per register cluster
# ----------------------------------------------------------------------------

# A gate is a sink of the tree above its registers, so a gate with a subtree
# of its own is clocked that subtree's depth ahead of them. The cost skid's
# output gate, enabled from the cost_ready port, drove 261 registers and was
# clocked about 300 ps before them; its enable missed setup by 47.0 ps
# against the port's budget (run top-route-3). A gate whose enable is
# reached from an input port through logic alone is copied for each cluster
# of up to 16 of its registers, the tree's leaf size, so that each copy
# drives one leaf and is clocked one gate delay ahead of its registers.

# True if the net is reached from an input port through logic alone. The
# test controls are held by case analysis in func mode and do not count.
proc port_fed {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ni {scan_en test_mode}} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst   [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [port_fed [$iterm getNet] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Loads split at the median of the longer side until each part has at most
# limit of them; a load is {iterm x y}
proc clusters {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [concat \
    [clusters [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
    [clusters [lrange $sorted $middle end] $limit]]
}

set cluster_size 16
set copied_gates 0
set gate_copies  0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  if {$enable eq "NULL" || ![port_fed $enable 8]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $cluster_size} {
    continue
  }
  set index 0
  foreach group [clusters $loads $cluster_size] {
    if {$index == 0} {
      set gate $inst
    } else {
      set name "[$inst getName]_leaf$index"
      set gate [odb::dbInst_create $block [$inst getMaster] $name]
      foreach term {CLK ENA SE} {
        [$gate findITerm $term] connect [[$inst findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    incr index
  }
  puts "cts.tcl: [$inst getName] enabled from a port, [llength $loads] registers on $index gates"
  incr copied_gates
}
puts "cts.tcl: $copied_gates port-fed clock gates copied, $gate_copies copies added"
detailed_placement -max_displacement {500 300}

# ----------------------------------------------------------------------------
# South registers on a buffer of their own
# ----------------------------------------------------------------------------

# The tree builder spreads one H-tree over every ungated register, from the
# south band to the bank channels. Its branch points over the slice row are
# pushed to the row's north edge, so the south band's registers hung on
# 120 to 170 um leaf nets that were buffered only after balancing. They came
# at 679 to 830 ps against 611 to 762 ps in the crossbar (run top-cts-3, slow
# corner). Registers below the middle of the slice row get a buffer placed
# among them, which makes them a tree of their own that the builder balances
# against the gated trees.
set clock_net [[$block findBTerm clk] getNet]
set south     {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$y < ($slice_y + $slice_height / 2) * $dbu} {
    lappend south $iterm
  }
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_south]
set net    [odb::dbNet_create $block clk_south]
$net setSigType CLOCK
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $net
set sum_x 0
set sum_y 0
foreach iterm $south {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  $iterm disconnect
  $iterm connect $net
}
$buffer setLocation [expr {round($sum_x / [llength $south])}] [expr {round($sum_y / [llength $south])}]
$buffer setPlacementStatus PLACED
puts "cts.tcl: [llength $south] south registers on clk_south"
detailed_placement -max_displacement {500 300}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The gates and clkbuf_south form the macro tree. At the builder's own
# 296 um cluster diameter one leaf net crossed the slice row and was
# buffered after balancing, so clusters are held to 50 um. The builder's
# own choice of up to 30 sinks a leaf left two clock pins at 62.3 ps of
# slew at TT against the 60 ps limit (run top-route-2), so a leaf takes 16.
# Leaf clusters had no diameter limit, and one leaf of bank 7's gated tree
# spread 10 sinks over 72 x 65 um at 156.7 ps of clock slew (run
# top-route-4), so they are held to 50 um like the macro level.
clock_tree_synthesis \
  -root_buf                      BUFx12f_ASAP7_75t_L \
  -buf_list                      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size          16 \
  -sink_clustering_max_diameter  50 \
  -macro_clustering_max_diameter 50 \
  -repair_clock_nets

set ::clock_tree_built 1
read_sdc flow/shannon_corr.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrivals on the built tree
# ----------------------------------------------------------------------------

# Tree nets are those reached from the clock port through buffers only, so
# no clock gate's output is among them. Each comes with its driver's slow
# rising arrival and its driver's place.
proc tree_nets {root} {
  set nets    {}
  set pending [list $root]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver  [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      lassign [$driver getAvgXY] found x y
      lappend nets [list $net [get_property [get_pins $pin_name] arrival_max_rise] $x $y]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Mean arrival at the clock pins of the scan flops on one clock, as the
# property names it: arrival_max_rise is the slow corner's late arrival,
# arrival_min_rise the fast corner's early one
proc flop_arrival {clock {property arrival_max_rise}} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set total [expr {$total + [get_property $pin $property]}]
    incr count
  }
  if {$count == 0} {
    error "cts.tcl: no scan flop on $clock"
  }
  return [expr {$total / $count}]
}

set register_arrival [flop_arrival clk]
puts [format "cts.tcl: clk reaches its flops at %.1f ps on average (slow)" $register_arrival]

# ----------------------------------------------------------------------------
# axi_clk against clk
# ----------------------------------------------------------------------------

# clk and axi_clk leave one source with aligned edges, but the clk tree is
# hundreds of picoseconds deeper than the 89 flops on axi_clk. A chain of
# buffers after the axi_clk port makes up the difference. Buffers slow down
# less than the clk tree's wires from the slow to the fast corner, so the
# chain cannot match both: it is sized so that axi_clk is as late against
# clk at the slow corner as it is early at the fast one, measured and
# resized until the two differ by 10 ps at most.
proc build_chain {block port_net loads length} {
  global chain_cells
  foreach cell $chain_cells {
    odb::dbInst_destroy $cell
  }
  foreach net [$block getNets] {
    if {[string match axi_clk_delay_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  set chain_cells {}

  lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found x y
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set net    $port_net
  for {set index 0} {$index < $length} {incr index} {
    set cell [odb::dbInst_create $block $master axi_clk_delay_$index]
    $cell setLocation [expr {$x + 2700 + ($index % 8) * 800}] [expr {$y + ($index / 8) * 270}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block axi_clk_delay_${index}_net]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    lappend chain_cells $cell
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc axi_offset {slow_clk fast_clk} {
  set slow [expr {[flop_arrival axi_clk arrival_max_rise] - $slow_clk}]
  set fast [expr {[flop_arrival axi_clk arrival_min_rise] - $fast_clk}]
  return [list $slow $fast]
}

set register_fast [flop_arrival clk arrival_min_rise]
puts [format "cts.tcl: clk reaches its flops at %.1f ps on average (fast)" $register_fast]

set chain_cells  {}
set axi_port_net [[$block findBTerm axi_clk] getNet]
set axi_loads    [$axi_port_net getITerms]
set chain_length 0
set step         20.0
for {set pass 0} {$pass < 6} {incr pass} {
  lassign [axi_offset $register_arrival $register_fast] slow fast
  set error [expr {($slow + $fast) / 2}]
  puts [format "cts.tcl: axi_clk flops %+.1f ps from clk (slow), %+.1f ps (fast), with %d chain buffers" \
    $slow $fast $chain_length]
  if {abs($error) <= 5} {
    break
  }
  if {$pass > 0} {
    set step [expr {max(5.0, ($error - $error_before) / ($chain_length - $length_before))}]
  }
  set error_before  $error
  set length_before $chain_length
  set chain_length  [expr {max(0, $chain_length - round($error / $step))}]
  if {$chain_length == $length_before} {
    break
  }
  build_chain $block $axi_port_net $axi_loads $chain_length
  detailed_placement -max_displacement {500 300}
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Macro clock pins back on the tree
# ----------------------------------------------------------------------------

# A slice's own tree adds between its views' shortest and longest clock
# paths, so its pin is due that much before the top's flops, taking the
# middle of the two. An SRAM is clocked 20 ps before them, which helps its
# 50 ps input hold.
set channel [open [lindex $::env(TOP_SLICE_LIBS) 0] r]
set text    [read $channel]
close $channel
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> slice_shortest] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> slice_longest]} {
  error "cts.tcl: the slow slice model gives no clock tree latency"
}
set slice_latency [expr {($slice_shortest + $slice_longest) / 2}]
puts [format "cts.tcl: slice clock latency %.1f to %.1f ps (slow model)" $slice_shortest $slice_longest]

# Macro             early by (ps)
set early_by [dict create \
  fakeram7_64x256   20 \
  corr_slice        $slice_latency]

# The feed buffer's delay, from its input to the macro pin, modelled as a
# buffer and a wire of the given length and scaled by what was measured
proc feed_delay {length scale} {
  return [expr {$scale * (15.0 + 0.25 * $length)}]
}

# The tree net whose driver, with the feed's delay added, comes nearest to
# the pin's target, among the nets driven within 150 um of the pin; a
# nearer net wins a tie, at 0.05 ps per um
proc pick_net {candidates target pin_x pin_y scale} {
  global dbu
  set best      ""
  set best_cost ""
  foreach limit {150 1e9} {
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      set length [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$length > $limit} {
        continue
      }
      set miss [expr {abs($arrival + [feed_delay $length $scale] - $target)}]
      set cost [expr {$miss + 0.05 * $length}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best      [list $net $arrival $x $y $length]
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      break
    }
  }
  return $best
}

# Each pin gets a buffer of its own, placed at the driver of the tree net
# that feeds it, so that the long wire hangs on the buffer and the tree net
# carries only one more input beside its driver. A feed buffer near the pin
# loaded the tree net with the whole wire and moved the arrivals of its
# other sinks (slices up to 207 ps from their target). The feed is chosen
# again up to five times, with the feed delay scaled by the one measured.
proc hang {buffer net} {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

set hung {}
set index 0
foreach entry $macro_clocks {
  lassign $entry pin root master
  set target [expr {$register_arrival - [dict get $early_by $master]}]
  lassign [$pin getAvgXY] found pin_x pin_y
  set candidates [tree_nets $root]
  set net [lindex [pick_net $candidates $target $pin_x $pin_y 1.0] 0]

  set name   clkbuf_macro_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $pin connect $output
  hang $buffer $net
  lappend hung [list $pin $buffer $target $candidates 1.0 $master]
  incr index
}
detailed_placement -max_displacement {500 300}
estimate_parasitics -placement

for {set pass 0} {$pass < 5} {incr pass} {
  set moved   0
  set updated {}
  foreach entry $hung {
    lassign $entry pin buffer target candidates scale master
    set pin_name [[$pin getInst] getName]/clk
    set arrival  [get_property [get_pins $pin_name] arrival_max_rise]
    set miss     [expr {$arrival - $target}]
    if {abs($miss) > 10} {
      set input    [$buffer findITerm A]
      set feed     [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
      lassign [$pin getAvgXY] found pin_x pin_y
      lassign [$buffer getLocation] x y
      set length   [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set scale    [expr {max(0.5, min(4.0, ($arrival - $feed) / [feed_delay $length 1.0]))}]
      set net      [lindex [pick_net $candidates $target $pin_x $pin_y $scale] 0]
      if {$net ne [$input getNet]} {
        hang $buffer $net
        incr moved
      }
    }
    lappend updated [list $pin $buffer $target $candidates $scale $master]
  }
  set hung $updated
  puts "cts.tcl: pass $pass moved $moved macro clock feeds"
  if {$moved == 0} {
    break
  }
  detailed_placement -max_displacement {500 300}
  estimate_parasitics -placement
}

# Each feed buffer drives a macro clock pin through up to 150 um of wire, so
# it draws more current than any other cell of the top. Two of them were the
# worst points of the static drop, each 4 to 5 um from the nearest M5 supply
# pair along the 18 nm rails (VDD 2.150% and VSS 2.329%, run top-route-5).
# Each is moved along its row to stand on the nearest pair, at most 6 um
# away, which moves its arrival by a few picoseconds of wire.
proc strap_centres {block net_name} {
  set xs {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$wire getDY] > 10 * [$wire getDX]} {
        lappend xs [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $xs]
}
proc nearest {values x} {
  set best ""
  foreach value $values {
    if {$best eq "" || abs($value - $x) < abs($best - $x)} {
      set best $value
    }
  }
  return $best
}
set vdd_straps [strap_centres $block VDD]
set vss_straps [strap_centres $block VSS]
if {[llength $vdd_straps] == 0 || [llength $vss_straps] == 0} {
  error "cts.tcl: no M5 supply straps found"
}
set snapped 0
foreach entry $hung {
  set buffer [lindex $entry 1]
  set box    [$buffer getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set vdd    [nearest $vdd_straps $centre]
  set vss    [nearest $vss_straps $vdd]
  set pair   [expr {($vdd + $vss) / 2}]
  if {abs($vdd - $vss) < 1 * $dbu && abs($pair - $centre) <= 6 * $dbu} {
    lassign [$buffer getLocation] x y
    $buffer setLocation [expr {$x + $pair - $centre}] $y
    incr snapped
  }
}
detailed_placement -max_displacement {500 300}
estimate_parasitics -placement
set on_pair 0
foreach entry $hung {
  set box    [[lindex $entry 1] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set vdd    [nearest $vdd_straps $centre]
  if {abs($vdd - $centre) <= 0.5 * $dbu} {
    incr on_pair
  }
}
puts "cts.tcl: $snapped of [llength $hung] macro clock feeds moved onto an M5 supply pair, $on_pair within 0.5 um of one after legalisation"

# What each macro's registers now see against the top's flops
foreach entry $hung {
  lassign $entry pin buffer target candidates scale master
  set pin_name "[[$pin getInst] getName]/clk"
  set arrival  [get_property [get_pins $pin_name] arrival_max_rise]
  set internal [expr {$master eq "corr_slice" ? $slice_latency : 0}]
  puts [format "cts.tcl: %-48s from %-36s pin %6.1f ps, registers %6.1f ps, top flops %6.1f ps" \
    $pin_name [[[$buffer findITerm A] getNet] getName] $arrival [expr {$arrival + $internal}] $register_arrival]
}

report_clock_skew -setup -scenes slow
report_clock_skew -hold  -scenes fast

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design

# Setup is repaired at the slow corner with scan_en and test_mode held at 0
# as in sign-off's func mode, hold at both corners with them free, so shift
# paths are mended too.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]

# Hold repair counts -max_passes in endpoints visited, not in passes, and
# tests it only between passes. At the default of 10,000 it stopped after one
# pass over the tree's 12,100 failing endpoints, one buffer each.
repair_hold -hold_margin 10 -max_buffer_percent 40 -max_passes 100000

detailed_placement -max_displacement {500 300}
optimize_mirroring
check_placement -verbose

global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_db $::env(TOP_OUT)
