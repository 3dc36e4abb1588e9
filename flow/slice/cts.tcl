# ----------------------------------------------------------------------------
# cts.tcl: register clock tree and repair after it
# ----------------------------------------------------------------------------

source   $::env(SLICE_FLOW)/load.tcl
read_sdc $::env(SLICE_SDC)

set_routing_layers -signal M2-M5 -clock M4-M5

# The platform estimates clock wires at 51 ohm/um, while the trunks run on
# M5 at 19, so the tree is sized against M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the two SRAMs a macro tree of their own, which
# clocks them well before the flops around them. They are taken off the net
# here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf              BUFx12f_ASAP7_75t_L \
  -buf_list              {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Leaf nets are those of the ungated tree that clock scan flops, found by
# following buffers from the original clock net. Each SRAM gets a buffer of
# its own beside its clock pin, fed from the net two levels above the leaf
# buffer nearest that pin, so it is clocked a little before the flops. On a
# leaf itself it came 40 ps after them at the fast corner, and its long
# wire slowed the leaf's other flops too, which asked for thousands of hold
# buffers on the SRAMs' 50 ps hold.
proc ungated_leaves {root} {
  set leaves  {}
  set pending [list $root]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops   0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

set index 0
foreach entry $sram_clocks {
  lassign $entry pin root
  set leaves [ungated_leaves $root]
  if {![llength $leaves]} {
    error "cts.tcl: no leaf of [$root getName] clocks a flop"
  }

  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest  ""
  set distance ""
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance eq "" || $d < $distance} {
      set nearest  $driver
      set distance $d
    }
  }
  if {$nearest eq ""} {
    error "cts.tcl: no buffered leaf of [$root getName] for [[$pin getInst] getName]"
  }
  set parent [[[$nearest getInst] findITerm A] getNet]
  set upper  [$parent getFirstOutput]
  if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
    set parent [[[$upper getInst] findITerm A] getNet]
  }

  set name   clkbuf_sram_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {$pin_x + 2 * [$block getDbUnitsPerMicron]}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts.tcl: %s/clk by %s from %s, near %s at %.1f um" \
    [[$pin getInst] getName] $name [$parent getName] [[$nearest getInst] getName] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
  incr index
}

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The SDC read again puts the port delays on the registers' mean clock
# arrival, now that the tree gives one.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold  -scenes fast

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_design

# Setup is repaired at the slow corner and hold at both. The top sees 4 to
# 6 ps less hold inside a block than the block alone, so the margin is
# 15 ps. Each input port's flop needs about 30 ps of hold buffers, since its
# budget counts from the early mean arrival and the flop is checked at its
# late one, so the buffer ceiling is raised above the default.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold  -hold_margin  15 -max_buffer_percent 40

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_db $::env(SLICE_OUT)
