# ----------------------------------------------------------------------------
# leaves.tcl: the clock tree's leaf clusters formed again by place
# ----------------------------------------------------------------------------

# Sourced by eco.tcl on the routed top, with the extracted parasitics read
# and the incremental global route started. It sets leaf_nets, the names of
# the nets it made, and leaf_parents, the names of the nets above them.
#
# The tree builder joins registers into leaves of 16 that span up to 180 um
# along a register row, despite its 50 um cluster diameter, and their far
# clock pins read up to 152.4 ps of slew at TT against the 60 ps limit (run
# top-route-7). Its log shows why: the sinks of such a tree lie in a band a
# few microns tall and up to 211 um wide (u_write_launch.launch_clk, 0.8 by
# 211.1 um), and neighbours in its order are not neighbours in place.
# Cutting the long leaves in two moved the slew onto the nets above them,
# since each cut added a buffer far from the leaf buffer on its feeding net
# (top-route-7, section 5).
#
# Here a long leaf and the leaves of the same tree near any of its
# registers, with buffer arrivals within 20 ps of its own, give up their
# registers, which are split again by place into as many clusters as there
# were leaves. Each leaf buffer takes the cluster whose centre is nearest,
# in the order of the nearest pairs, and moves to that centre, by 60 um at
# most. Where the widest cluster is still over 40 um, the registers are
# first divided into pockets (registers closer than 15 um in x and y join
# one), each pocket split into clusters of about 16, and a cluster that no
# buffer takes gets a copy of the nearest buffer on that buffer's own input
# net; a buffer left with no register is removed. Every register thus stays
# at the depth that the builder gave it, and a buffer moves only as far as
# the registers of its own area require.

set leaf_dbu [$block getDbUnitsPerMicron]

# Clock pins of registers and clock gates on a net, none if a macro or a
# tree buffer is among its loads. The tree builder's dummy loads (a buffer
# with its output open) are not clock pins and stay on their net.
proc leaf_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    if {![$master isSequential] || [$master isBlock]} {
      return {}
    }
    lappend pins $iterm
  }
  return $pins
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc worst_pin_slew {pins} {
  set worst 0.0
  foreach iterm $pins {
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  return $worst
}

# Points {iterm x y} of a list of pins, in database units
proc leaf_points {pins} {
  set points {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  return $points
}

proc point_box {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc point_centre {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double($count)}]
  return [list $x $y]
}

# Points split into count clusters of equal size (to one point): the set is
# cut across its longer side, each part getting its share of the clusters
proc split_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  lassign [point_box $points] x_min y_min x_max y_max
  set axis   [expr {($x_max - $x_min) >= ($y_max - $y_min) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set low    [expr {$count / 2}]
  set cut    [expr {round([llength $sorted] * double($low) / $count)}]
  return [concat \
    [split_points [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [split_points [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# The largest side of the boxes of a list of clusters, in database units
proc widest {clusters} {
  set widest 0
  foreach cluster $clusters {
    lassign [point_box $cluster] x_min y_min x_max y_max
    set widest [expr {max($widest, $x_max - $x_min, $y_max - $y_min)}]
  }
  return $widest
}

# Clusters moved towards their centres: each point goes to the nearest
# centre that has room, nearest pairs first, and the centres are then the
# clusters' centres again. A few registers far from the rest no longer have
# to join a full cluster of their own. The clusters of the round with the
# narrowest widest box are kept, the equal split counting as round 0.
proc settle_points {clusters capacity rounds} {
  set best       $clusters
  set best_width [widest $clusters]
  set points     [concat {*}$clusters]
  for {set round 1} {$round <= $rounds} {incr round} {
    set centres [lmap cluster $clusters {point_centre $cluster}]
    set pairs {}
    set index 0
    foreach point $points {
      lassign $point iterm x y
      set centre_index 0
      foreach centre $centres {
        lassign $centre cx cy
        lappend pairs [list [expr {abs($cx - $x) + abs($cy - $y)}] $index $centre_index]
        incr centre_index
      }
      incr index
    }
    set placed {}
    set sizes  [lrepeat [llength $centres] 0]
    set next   [lrepeat [llength $centres] {}]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance index centre_index
      if {[dict exists $placed $index] || [lindex $sizes $centre_index] >= $capacity} {
        continue
      }
      dict set placed $index 1
      lset sizes $centre_index [expr {[lindex $sizes $centre_index] + 1}]
      lset next  $centre_index [concat [lindex $next $centre_index] [list [lindex $points $index]]]
    }
    if {0 in $sizes} {
      break
    }
    set clusters $next
    set width    [widest $clusters]
    if {$width < $best_width} {
      set best       $clusters
      set best_width $width
    }
  }
  return $best
}

# Points joined into pockets: two points closer than the gap in both x
# and y are in one pocket
proc point_pockets {points gap} {
  set count  [llength $points]
  set parent {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parent $index
  }
  proc pocket_root {parent_name index} {
    upvar 1 $parent_name parent
    while {[lindex $parent $index] != $index} {
      set index [lindex $parent $index]
    }
    return $index
  }
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $points $a] iterm ax ay
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $points $b] iterm bx by
      if {abs($ax - $bx) <= $gap && abs($ay - $by) <= $gap} {
        set root_a [pocket_root parent $a]
        set root_b [pocket_root parent $b]
        if {$root_a != $root_b} {
          lset parent $root_b $root_a
        }
      }
    }
  }
  set pockets {}
  for {set index 0} {$index < $count} {incr index} {
    dict lappend pockets [pocket_root parent $index] [lindex $points $index]
  }
  return [dict values $pockets]
}

# Clusters of about size points within each pocket, and at least count in
# all: the largest pockets take the clusters left over
proc pocket_clusters {points count size gap capacity} {
  set pockets [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
    [point_pockets $points $gap]]
  set shares [lmap pocket $pockets {expr {int(ceil([llength $pocket] / double($size)))}}]
  set index 0
  while {[tcl::mathop::+ {*}$shares] < $count} {
    lset shares $index [expr {[lindex $shares $index] + 1}]
    set index [expr {($index + 1) % [llength $shares]}]
  }
  set clusters {}
  foreach pocket $pockets share $shares {
    set share [expr {min($share, [llength $pocket])}]
    lappend clusters {*}[settle_points [split_points $pocket $share] $capacity 20]
  }
  return $clusters
}

# replace_net, for the nets whose pins change
source flow/top/clock_nets.tcl

# ----------------------------------------------------------------------------
# Leaves of the built tree
# ----------------------------------------------------------------------------

# A leaf is a clock net named by the tree builder as a leaf of one tree,
# driven by a buffer and loaded by clock pins alone. Leaves of one tree have
# the same clock gate or port above them and the same depth, so registers
# may move between them.
set leaf_slew_limit 50.0
set leaf_span_limit 60.0

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" ||
      ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set pins [leaf_pins $net]
  if {[llength $pins] < 2} {
    continue
  }
  set points [leaf_points $pins]
  lassign [point_box $points] x_min y_min x_max y_max
  set span [expr {max($x_max - $x_min, $y_max - $y_min) / double($leaf_dbu)}]
  set buffer [$driver getInst]
  set arrival [get_property [sta_pin $driver] arrival_max_rise]
  dict set leaves [$net getName] [dict create \
    tree $tree net $net buffer $buffer points $points box [point_box $points] \
    span $span slew [worst_pin_slew $pins] arrival $arrival]
}
puts "leaves.tcl: [dict size $leaves] leaves of the built tree"

# Long leaves, the slowest first. The slow corner's slew on the extracted
# parasitics reads about 6% over sign-off's at TT on the worst leaf (162.6
# against 152.4 ps, top-route-7), so 50 ps here keeps about 13 ps under the
# limit. A leaf over 60 um is taken as well, since the slew grows with the
# square of the wire's length.
set long {}
dict for {name leaf} $leaves {
  if {[dict get $leaf slew] > $leaf_slew_limit || [dict get $leaf span] > $leaf_span_limit} {
    lappend long [list $name [dict get $leaf slew]]
  }
}
set long [lsort -real -decreasing -index 1 $long]
puts "leaves.tcl: [llength $long] leaves over $leaf_slew_limit ps (slow) or $leaf_span_limit um"

# ----------------------------------------------------------------------------
# Clusters formed again
# ----------------------------------------------------------------------------

# True if a point of the list lies in the box, widened by the margin. The
# tree builder hangs small pockets of registers far from the rest on one
# leaf (clknet_leaf_18_clk_regs: 11 registers at x = 205 to 211 um and 5 at
# x = 129 um), so the leaves near each pocket join, not only those that
# overlap the long leaf's box.
proc box_holds {box points margin} {
  lassign $box x_min y_min x_max y_max
  foreach point $points {
    lassign $point iterm x y
    if {$x >= $x_min - $margin && $x <= $x_max + $margin &&
        $y >= $y_min - $margin && $y <= $y_max + $margin} {
      return 1
    }
  }
  return 0
}

# Leaves of one tree whose buffers' slow arrivals differ by more than
# 20 ps are not joined, so that a register's clock moves by less. Without
# this limit one group of the south band's tree joined leaves from 527.2 to
# 573.6 ps.
set leaf_margin        [expr {round(10.0 * $leaf_dbu)}]
set leaf_arrival_limit 20.0
set taken       {}
set groups      {}
foreach entry $long {
  set name [lindex $entry 0]
  if {[dict exists $taken $name]} {
    continue
  }
  set leaf  [dict get $leaves $name]
  set group [list $name]
  dict set taken $name 1
  dict for {other other_leaf} $leaves {
    if {[dict exists $taken $other] ||
        [dict get $other_leaf tree] ne [dict get $leaf tree] ||
        abs([dict get $other_leaf arrival] - [dict get $leaf arrival]) > $leaf_arrival_limit ||
        ![box_holds [dict get $other_leaf box] [dict get $leaf points] $leaf_margin]} {
      continue
    }
    lappend group $other
    dict set taken $other 1
  }
  lappend groups $group
}

set leaf_width_target [expr {40.0 * $leaf_dbu}]
set leaf_extra_limit  4
set leaf_pocket_gap   [expr {round(15.0 * $leaf_dbu)}]
set leaf_move_limit   [expr {60.0 * $leaf_dbu}]
set leaf_nets    {}
set leaf_parents {}
set added        0
set removed      0
set moved        0
set worst_move   0.0
foreach group $groups {
  set points   {}
  set arrivals {}
  set spans    {}
  foreach name $group {
    set leaf [dict get $leaves $name]
    lappend points   {*}[dict get $leaf points]
    lappend arrivals [dict get $leaf arrival]
    lappend spans    [dict get $leaf span]
  }
  # A group whose widest cluster is still over 40 um gets up to four more
  # leaves, for pockets of registers that no leaf of the tree stands near
  set count    [llength $group]
  set capacity [expr {max(24, int(ceil(1.5 * [llength $points] / $count)))}]
  set clusters [settle_points [split_points $points $count] $capacity 20]
  if {[widest $clusters] > $leaf_width_target} {
    set pocketed [pocket_clusters $points $count 16 $leaf_pocket_gap $capacity]
    if {[llength $pocketed] <= $count + $leaf_extra_limit && [widest $pocketed] < [widest $clusters]} {
      set clusters $pocketed
    }
  }

  # Nearest pairs of buffer and cluster first
  set pairs {}
  foreach name $group {
    lassign [[dict get $leaves $name buffer] getLocation] bx by
    set index 0
    foreach cluster $clusters {
      lassign [point_centre $cluster] cx cy
      lappend pairs [list [expr {abs($cx - $bx) + abs($cy - $by)}] $name $index]
      incr index
    }
  }
  set given  {}
  set served {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance name index
    if {[dict exists $given $name] || [dict exists $served $index] || $distance > $leaf_move_limit} {
      continue
    }
    dict set given  $name  $index
    dict set served $index $name
  }

  # A cluster that no buffer took within the move limit gets a copy of the
  # group's nearest buffer, fed from that buffer's own input net, so that
  # the nets above the leaves stay where they were
  set long_name   [lindex $group 0]
  set owners      {}
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    if {[dict exists $served $index]} {
      lappend owners [list [dict get $served $index] [dict get $leaves [dict get $served $index] buffer] \
                           [dict get $leaves [dict get $served $index] net]]
      continue
    }
    lassign [point_centre [lindex $clusters $index]] cx cy
    set nearest {}
    foreach name $group {
      lassign [[dict get $leaves $name buffer] getLocation] bx by
      set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [dict get $leaves $name buffer]]
      }
    }
    set model  [lindex $nearest 1]
    set name   "[$model getName]_pocket$index"
    set buffer [odb::dbInst_create $block [$model getMaster] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    lappend owners [list {} $buffer $net]
    lappend leaf_nets [$net getName]
    incr added
  }

  set new_spans {}
  foreach owner $owners cluster $clusters {
    lassign $owner name buffer net
    foreach point $cluster {
      set iterm [lindex $point 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [point_centre $cluster] cx cy
    if {$name ne {}} {
      lassign [$buffer getLocation] bx by
      set move [expr {(abs($cx - $bx) + abs($cy - $by)) / double($leaf_dbu)}]
      set worst_move [expr {max($worst_move, $move)}]
      incr moved
    }
    $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
    $buffer setPlacementStatus PLACED

    lassign [point_box $cluster] x_min y_min x_max y_max
    lappend new_spans [expr {max($x_max - $x_min, $y_max - $y_min) / double($leaf_dbu)}]
  }
  # A buffer that took no cluster keeps only the tree builder's dummy load,
  # if it had one, and is removed otherwise
  set kept_group {}
  foreach name $group {
    if {[dict exists $given $name]} {
      lappend kept_group $name
      continue
    }
    set buffer [dict get $leaves $name buffer]
    set net    [dict get $leaves $name net]
    if {[llength [$net getITerms]] <= 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    } else {
      lappend kept_group $name
    }
  }

  puts [format "leaves.tcl: %-44s %2d + %d leaves, %3d registers, span %5.1f -> %5.1f um, arrivals %.1f to %.1f ps (slow)" \
    [dict get $leaves $long_name tree] [llength $group] [expr {[llength $clusters] - [llength $kept_group]}] \
    [llength $points] [tcl::mathfunc::max {*}$spans] [tcl::mathfunc::max {*}$new_spans] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

  # The leaves and the nets above their buffers are replaced by new nets
  foreach owner $owners {
    set parent [[[lindex $owner 1] findITerm A] getNet]
    if {![string match *_eco [$parent getName]]} {
      set parent [replace_net $block $parent]
      lappend leaf_parents [$parent getName]
    }
  }
  foreach name $kept_group {
    lappend leaf_nets [[replace_net $block [dict get $leaves $name net]] getName]
  }
}
puts [format "leaves.tcl: %d leaves in %d groups formed again, %d leaves added, %d removed, buffers moved up to %.1f um" \
  $moved [llength $groups] $added $removed $worst_move]

# The moved buffers are legalised with every other cell held in place
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach name $leaf_nets {
  set buffer [[[$block findNet $name] getFirstOutput] getInst]
  if {[$buffer getPlacementStatus] eq "LOCKED"} {
    $buffer setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement {50 20}
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
