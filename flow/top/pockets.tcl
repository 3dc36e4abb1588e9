# ----------------------------------------------------------------------------
# pockets.tcl: the pocket leaves of the first round fed beside their area
# ----------------------------------------------------------------------------

# Sourced by eco.tcl in the ECO's second round, with the first round's
# extracted parasitics read and the incremental global route started. It
# sets leaf_nets and leaf_parents as leaves.tcl does.
#
# leaves.tcl gives a pocket of registers far from the rest of its group a
# copy of the group's nearest leaf buffer, on that buffer's input net. That
# net then runs to the pocket, up to about 100 um, and the pocket's clock
# came 60 to 75 ps after the leaves around it (clkbuf_leaf_35_clk_south_pocket6
# at 619.5 ps, clknet_leaf_15_clk_south_eco 26 um away at 552.8 ps, slow
# corner); three of its registers are stream port registers, and port
# register skew read 50.7 to 61.9 ps against 50 ps (run top-route-8). Each
# pocket buffer is therefore moved onto the input net of the nearest leaf
# buffer of its own tree, so that it is clocked as the leaves around it are.

set pocket_moves {}
set tree_leaves  {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" ||
      ![regexp {^clknet_leaf_[0-9]+_(.+?)(_eco)?$} [$net getName] -> tree]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict lappend tree_leaves $tree [$driver getInst]
}

set leaf_nets    {}
set leaf_parents {}
set moved_pockets 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_[0-9]+_(.+)_pocket[0-9]+$} [$inst getName] -> tree]} {
    continue
  }
  if {![dict exists $tree_leaves $tree]} {
    error "pockets.tcl: no leaf of tree $tree for [$inst getName]"
  }
  lassign [$inst getLocation] px py
  set nearest {}
  foreach leaf [dict get $tree_leaves $tree] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  lassign $nearest distance leaf
  set old_parent [[$inst findITerm A] getNet]
  set new_parent [[$leaf findITerm A] getNet]
  if {$old_parent eq $new_parent} {
    continue
  }
  set before [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
  set beside [get_property [get_pins "[$leaf getName]/Y"] arrival_max_rise]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $new_parent
  foreach net [list $old_parent $new_parent] {
    if {[lsearch -exact $leaf_parents [$net getName]] < 0} {
      lappend leaf_parents [$net getName]
    }
  }
  puts [format "pockets.tcl: %-48s onto the input of %-40s %5.1f um away, %.1f ps against %.1f ps (slow)" \
    [$inst getName] [$leaf getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] $before $beside]
  incr moved_pockets
}

# The nets whose pins changed are replaced by new ones, as in leaves.tcl
set replaced {}
foreach name $leaf_parents {
  lappend replaced [[replace_net $block [$block findNet $name]] getName]
}
set leaf_parents $replaced
puts "pockets.tcl: $moved_pockets pocket buffers moved, [llength $leaf_parents] nets above them replaced"
