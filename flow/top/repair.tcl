# ----------------------------------------------------------------------------
# repair.tcl: port buffers, scan enable tree, electrical and timing repair
# ----------------------------------------------------------------------------

source flow/top/load.tcl

estimate_parasitics -placement

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches all 16,500 flops, every clock gate and the four slices, and
# is timed at 1 GHz because the flow leaves it free. repair_design alone
# strings eleven levels of small buffers along it (960 ps in the first run).
# Loads are split by repeated halving at the median into clusters of up to
# 24, each with its own buffer, and those buffers again in clusters of up to
# 8. Each side of the slice row has a tree of its own: a cluster that held
# loads on both sides put its buffer at the row's edge and its net over the
# row, with up to 412 ps of slew at the far end (run top-route-3). The two
# trees meet in one crossing net, driven from the south edge of the row by
# a BUFx12f and received at the north edge, straight over the row.
proc halve {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [concat \
    [halve [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
    [halve [lrange $sorted $middle end] $limit]]
}

# A buffer of the given master at (x, y) in database units, driving the
# loads; returns its input as a load {iterm x y}
proc tree_buffer {block master name x y loads} {
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm Y] connect $net
  return [list [$inst findITerm A] $x $y]
}

proc centre {loads axis} {
  return [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load $axis}]] / double([llength $loads])}]
}

source flow/top/bands.tcl
set block       [ord::get_db_block]
set port_net    [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "" || [llength [$port_net getITerms]] != 1} {
  error "repair.tcl: scan_en has no single port buffer"
}
set root_net [[$port_buffer findITerm Y] getNet]

set row_middle [expr {($slice_y + $slice_height / 2) * $dbu}]
set sides [dict create south {} north {}]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    dict lappend sides [expr {$y < $row_middle ? "south" : "north"}] [list $iterm $x $y]
  }
}
puts "repair.tcl: scan_en has [llength [dict get $sides south]] loads south of the slice row's middle and [llength [dict get $sides north]] north of it"

# Level  buffer               cluster size
set levels {
  0      BUFx6f_ASAP7_75t_R   24
  1      BUFx12f_ASAP7_75t_R  8
  2      BUFx12f_ASAP7_75t_R  8
  3      BUFx12f_ASAP7_75t_R  8
  4      BUFx12f_ASAP7_75t_R  8
}

set tops {}
foreach side {south north} {
  set loads [dict get $sides $side]
  foreach {level master_name limit} $levels {
    if {[llength $loads] <= 1} {
      break
    }
    set master [[ord::get_db] findMaster $master_name]
    set next   {}
    set index  0
    foreach group [halve $loads $limit] {
      lappend next [tree_buffer $block $master [format "scan_enable_tree_%s_%d_%d" $side $level $index] \
        [centre $group 1] [centre $group 2] $group]
      incr index
    }
    puts "repair.tcl: scan enable $side level $level has $index buffers"
    set loads $next
  }
  if {[llength $loads] != 1} {
    error "repair.tcl: scan enable tree $side still has [llength $loads] top buffers"
  }
  dict set tops $side [lindex $loads 0]
}

# The crossing: a receiver at the north edge of the row above the north
# tree's top, and a driver at the south edge below it
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set cross_x [lindex [dict get $tops north] 1]
set north_edge [expr {$crossbar_y * $dbu + [$strong getHeight]}]
set south_edge [expr {$slice_y * $dbu - [$strong getHeight]}]
set receiver [tree_buffer $block $strong scan_enable_tree_north_edge $cross_x $north_edge [list [dict get $tops north]]]
set driver   [tree_buffer $block $strong scan_enable_tree_south_edge $cross_x $south_edge [list $receiver]]
foreach load [list [dict get $tops south] $driver] {
  [lindex $load 0] connect $root_net
}
puts "repair.tcl: scan enable trees joined over the slice row at x = [format %.1f [expr {$cross_x / $dbu}]] um"

# ----------------------------------------------------------------------------
# Other crossings of the slice row
# ----------------------------------------------------------------------------

# The floorplan fixes the register pairs of every functional crossing at the
# row's two edges (edges.tcl). Scan links between the two sides, test_mode
# and any other net with pins on both sides were left to repair_design,
# whose buffers at the row's edges drove up to 200 um, 357 ps of slew at the
# far end (run top-route-3 with the gates above). Each such net gets a
# BUFx12f at its driver's edge of the row and one at the far edge, straight
# over the row, and its far loads move to the far buffer; repair_design then
# works on each side alone.
source flow/top/crossing.tcl
set row_low  [expr {round($slice_y * $dbu)}]
set row_high [expr {round($crossbar_y * $dbu)}]

proc fixed_inst {inst} {
  return [expr {$inst ne "" && [$inst getPlacementStatus] in {FIRM FIXED LOCKED}}]
}

set paired 0
foreach net [crossing_nets $block $row_low $row_high] {
  if {[string match scan_enable_tree_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
    lassign [$driver getAvgXY] found driver_x driver_y
  } else {
    set driver_inst ""
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found driver_x driver_y
  }
  set from_south [expr {$driver_y < ($row_low + $row_high) / 2}]

  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {($from_south && $y > $row_high) || (!$from_south && $y < $row_low)} {
      lappend far [list $iterm $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {($from_south && $y > $row_high) || (!$from_south && $y < $row_low)} {
      lappend far [list $bterm $x $y]
    }
  }
  if {[llength $far] == 0} {
    error "repair.tcl: crossing net [$net getName] has no load on the far side"
  }
  set designed [fixed_inst $driver_inst]
  foreach load $far {
    set pin [lindex $load 0]
    if {![string match *dbITerm* $pin] || ![fixed_inst [$pin getInst]]} {
      set designed 0
    }
  }
  if {$designed} {
    continue
  }

  set x [expr {($driver_x + [centre $far 1]) / 2}]
  set height [$strong getHeight]
  if {$from_south} {
    set near_y [expr {$row_low - $height}]
    set far_y  [expr {$row_high + $height}]
  } else {
    set near_y [expr {$row_high + $height}]
    set far_y  [expr {$row_low - $height}]
  }
  set name "row_crossing_$paired"
  set receiver [tree_buffer $block $strong ${name}_far  $x $far_y $far]
  set sender   [tree_buffer $block $strong ${name}_near $x $near_y [list $receiver]]
  [lindex $sender 0] connect $net
  puts "repair.tcl: [$net getName] crosses the slice row at x = [format %.1f [expr {$x / $dbu}]] um with [llength $far] far loads"
  incr paired
}
puts "repair.tcl: $paired crossings of the slice row given a buffer at each edge"

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

# One tie cell for each load, placed beside it. Synthesis leaves one TIELO
# for every constant 0, and at global route the one that ties the slices'
# column inputs and four port buffers spanned 240 um, at 545.9 ps of slew
# (run top-route-5, section 6), which repair_design does not mend. The ECO
# did this split only after routing.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

estimate_parasitics -placement
repair_design

# Clocks are still ideal here. Setup is repaired against the slow corner and
# hold against the fast one; both are loaded, and each check takes its worst.
# Setup is repaired with scan_en and test_mode held at 0, as in sign-off's
# func mode: left free, they are timed at 1 GHz behind 500 ps of input delay,
# which no sign-off mode does, and their 16,500 endpoints would take every
# pass. Hold is repaired with both free again, so shift paths are mended too.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_hold  -hold_margin  10

global_connect

write_db $::env(TOP_OUT)
