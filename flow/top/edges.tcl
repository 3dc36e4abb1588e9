# ----------------------------------------------------------------------------
# edges.tcl: crossing and port registers placed at their edges
# ----------------------------------------------------------------------------

# Sourced by global_place.tcl on the scan-swapped netlist. Every net that
# crosses the slice row runs from a register at one edge of the row to a
# register at the other. The pairs are sized and placed here, the south
# register in the rows just below the slices and the north one just above,
# bit over bit so that each wire is a straight M7 run over the row, and
# both are fixed for the placer.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Crossing buses
# ----------------------------------------------------------------------------

# Synthesis names a register after the port that it drives, where it
# drives one directly.
#
# South register pattern                  North register pattern
set crossing_buses {
  {u_write_launch.link_valid*}             {u_write_queue.north_link_valid*}
  {u_write_launch.link_data*}              {u_write_queue.north_link_data*}
  {u_write_launch.south_link_credit*}      {u_write_queue.link_credit*}
  {u_write_launch.stored_rows*}            {u_write_queue.link_stored_rows*}
  {u_reset.south_link_rst_n*}              {u_reset.north_rst_n*}
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\\?\]} $name -> index]} {
    return $index
  }
  return 0
}

proc find_registers {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found [list [bit_index [$inst getName]] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set pairs {}
foreach {south_pattern north_pattern} $crossing_buses {
  set south [find_registers $block $south_pattern]
  set north [find_registers $block $north_pattern]
  if {[llength $south] == 0 || [llength $south] != [llength $north]} {
    error "edges.tcl: $south_pattern has [llength $south] registers, $north_pattern [llength $north]"
  }
  foreach south_inst $south north_inst $north {
    lappend pairs [list $south_inst $north_inst]
  }
  puts [format "edges.tcl: %-36s %4d pairs" $south_pattern [llength $south]]
}

# Each register drives 152 um of M7 with no repeater. An SDFHx1 reaches
# 363 ps of slew at SS at the far end against the 320 ps limit, an SDFHx4
# 132 ps, so every one takes the x4 cell of its own threshold voltage.
foreach pair $pairs {
  foreach inst $pair {
    set name [[$inst getMaster] getName]
    if {![regexp {^SDFHx\d(_ASAP7_75t_\w+)$} $name -> flavour]} {
      error "edges.tcl: crossing register [$inst getName] is a $name"
    }
    $inst swapMaster [[ord::get_db] findMaster SDFHx4$flavour]
  }
}

# ----------------------------------------------------------------------------
# Rows at the edges
# ----------------------------------------------------------------------------

set row_bottom ""
set row_top    ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_slice"} {
    set box [$inst getBBox]
    set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
    set row_top    [expr {$row_top    eq "" ? [$box yMax] : max($row_top,    [$box yMax])}]
  }
}

# Rows within the slices' halo are cut into short pieces, so a row level
# counts only where its rows span the core's full width
set core          [$block getCoreArea]
set core_width    [expr {[$core xMax] - [$core xMin]}]
set south_levels  {}
set north_levels  {}
set level_lengths {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr level_lengths [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[dict get $level_lengths [$box yMin]] < $core_width} {
    continue
  }
  if {[$box yMax] <= $row_bottom} {
    dict set south_levels [$box yMin] [$row getOrient]
  } elseif {[$box yMin] >= $row_top} {
    dict set north_levels [$box yMin] [$row getOrient]
  }
}
set south_rows {}
foreach y [lsort -integer -decreasing [dict keys $south_levels]] {
  lappend south_rows [list $y [dict get $south_levels $y]]
}
set north_rows {}
foreach y [lsort -integer -increasing [dict keys $north_levels]] {
  lappend north_rows [list $y [dict get $north_levels $y]]
}

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

# A slot holds the widest register with a gap for a driver beside it, and
# the pairs fill the slots row by row from west to east, leaving every
# other row free for the drivers and the clock buffers.
set widest 0
foreach pair $pairs {
  foreach inst $pair {
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set slot_width [expr {int(ceil(2.0 * $widest / $site_width)) * $site_width}]

set first_x    [expr {[$core xMin] + $slot_width}]
set last_x     [expr {[$core xMax] - 2 * $slot_width}]
set per_row    [expr {($last_x - $first_x) / $slot_width}]
set rows_used  [expr {int(ceil(double([llength $pairs]) / $per_row))}]
if {2 * $rows_used > [llength $south_rows] || 2 * $rows_used > [llength $north_rows]} {
  error "edges.tcl: [llength $pairs] pairs need $rows_used rows on each side"
}

# Pairs are spread evenly over the width, not packed to the west
set per_row [expr {int(ceil(double([llength $pairs]) / $rows_used))}]
set step    [expr {int(($last_x - $first_x) / $per_row / $site_width) * $site_width}]

# Tap and end cells already stand in the rows, so a register that would
# overlap one moves east to the next free site
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_x {taken y x width site_width} {
  if {![dict exists $taken $y]} {
    return $x
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $taken $y] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$x + int(ceil(double($high - $x) / $site_width)) * $site_width}]
        set moved 1
      }
    }
  }
  return $x
}

set index 0
foreach pair $pairs {
  set row_index [expr {2 * ($index / $per_row)}]
  set x         [expr {$first_x + ($index % $per_row) * $step}]
  foreach inst $pair rows [list $south_rows $north_rows] {
    lassign [lindex $rows $row_index] y orient
    set width [[$inst getMaster] getWidth]
    set x     [free_x $taken $y $x $width $site_width]
  }
  foreach inst $pair rows [list $south_rows $north_rows] {
    lassign [lindex $rows $row_index] y orient
    set width [[$inst getMaster] getWidth]
    set x     [free_x $taken $y $x $width $site_width]
  }
  foreach inst $pair rows [list $south_rows $north_rows] {
    lassign [lindex $rows $row_index] y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
  incr index
}
puts [format "edges.tcl: %d pairs in %d rows a side, %.3f um apart" \
  [llength $pairs] $rows_used [expr {double($step) / $dbu}]]

# ----------------------------------------------------------------------------
# Stream port registers
# ----------------------------------------------------------------------------

# Each stream skid's two registers of bit i stand under pin i of its port,
# in the lowest rows of the south band, so that every port path is short
# and every port register hangs on the same part of the clock tree. The
# rows are used every other one, leaving room for the port buffers and the
# skid's multiplexers.
set low_levels {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[dict get $level_lengths [$box yMin]] >= $core_width} {
    dict set low_levels [$box yMin] [$row getOrient]
  }
}
set low_rows {}
foreach y [lrange [lsort -integer [dict keys $low_levels]] 0 15] {
  lappend low_rows [list $y [dict get $low_levels $y]]
}

# Skid             port
set port_skids {
  u_target_skid    tgt_data
  u_reference_skid ref_data
  u_collector.u_skid cost_data
}
set skid_rows 7
foreach {skid port} $port_skids {
  set flops {}
  set pin_x {}
  for {set bit 0} {$bit < 256} {incr bit} {
    set bterm [$block findBTerm "$port\[$bit\]"]
    if {$bterm eq "NULL"} {
      error "edges.tcl: no port $port\[$bit\]"
    }
    lassign [$bterm getFirstPinLocation] found x y
    lappend pin_x $x
    foreach register {out_data skid_data} {
      set inst [$block findInst "$skid.$register\\\[$bit\\\]\$_DFF_P_"]
      if {$inst eq "NULL"} {
        error "edges.tcl: no register $skid.$register\[$bit\]"
      }
      lappend flops $inst
    }
  }
  set first [expr {max([$core xMin], [lindex $pin_x 0] - $slot_width)}]
  set last  [expr {min([$core xMax] - 2 * $slot_width, [lindex $pin_x end] + $slot_width)}]
  set per_row [expr {int(ceil(double([llength $flops]) / $skid_rows))}]
  set pitch   [expr {double($last - $first) / $per_row}]
  set index   0
  foreach inst $flops {
    lassign [lindex $low_rows [expr {1 + 2 * ($index % $skid_rows)}]] y orient
    set x [expr {$first + int(($index / $skid_rows) * $pitch / $site_width) * $site_width}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set x [free_x $taken $y $x [[$inst getMaster] getWidth] $site_width]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    incr index
  }
  puts [format "edges.tcl: %-20s %d port registers under %s, %.2f to %.2f um" \
    $skid [llength $flops] $port [expr {double($first) / $dbu}] [expr {double($last) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Scan port registers
# ----------------------------------------------------------------------------

# Chains 8 to 11 start and end on a register of the top, which stands in the
# full-width row at the height of its west pin, as far west as the row's
# end cells allow. The port paths are then a few microns long, and the run
# to the slice row is a full cycle from register to register.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set scan_ports {
  scan_in_q  scan_in
  scan_out_q scan_out
}
set placed 0
foreach {register port} $scan_ports {
  for {set slice 0} {$slice < 4} {incr slice} {
    set inst  [$block findInst "$register\\\[$slice\\\]\$_DFF_P_"]
    set bterm [$block findBTerm "$port\[[expr {8 + $slice}]\]"]
    if {$inst eq "NULL" || $bterm eq "NULL"} {
      error "edges.tcl: no register $register\[$slice\] or port $port\[[expr {8 + $slice}]\]"
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y

    set y      ""
    set orient ""
    dict for {level level_orient} $low_levels {
      if {$y eq "" || abs($level + $row_height / 2 - $pin_y) < abs($y + $row_height / 2 - $pin_y)} {
        set y      $level
        set orient $level_orient
      }
    }
    set x [free_x $taken $y [$core xMin] [[$inst getMaster] getWidth] $site_width]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    puts [format "edges.tcl: %-16s at (%.3f, %.3f) um beside %s at y = %.3f um" \
      [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$bterm getName] \
      [expr {double($pin_y) / $dbu}]]
    incr placed
  }
}
puts "edges.tcl: $placed scan port registers beside their west pins"
