# ----------------------------------------------------------------------------
# global_route.tcl: global route, channel report and repair on its wires
# ----------------------------------------------------------------------------

source flow/top/load.tcl
source flow/top/bands.tcl

set ::clock_tree_built 1
read_sdc flow/shannon_corr.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set build  $::env(TOP_BUILD)
set block  [ord::get_db_block]
set report [open $build/5_1_grt_report.txt w]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The platform's 25% reduction on every layer. Congestion is allowed here
# so that the report and the pictures below show where it is. The router's
# extra passes are held at five: in run top-cts-2 the stock fifty passes ran
# past 90 minutes without clearing the south band, while five ended in 34
# minutes with 187 overflows. What overflow remains is written to the report
# and handed to detailed routing, whose violation count is the measure.
set_global_routing_layer_adjustment M2-M7 0.25

# tee runs its body as written, with no substitution, so the command is
# built first with the report's path in it.
set route_command [list global_route \
  -allow_congestion \
  -congestion_iterations 5 \
  -verbose \
  -congestion_report_file $build/5_1_grt_congestion.rpt]

# ----------------------------------------------------------------------------
# Crossing nets
# ----------------------------------------------------------------------------

# Nets with pins on both sides of the slice row cross it on M7, the only
# vertical layer over the slices, with about 150 um of wire and no room for
# a repeater (crossing.tcl)
source flow/top/crossing.tcl

set row_low  [expr {round($slice_y * $dbu)}]
set row_high [expr {round($crossbar_y * $dbu)}]
puts $report [format "crossing nets %d" [llength [crossing_nets $block $row_low $row_high]]]

# The slices block M1 to M5, but the plain channels between them and the
# strips at the row's two ends do not. Routed, 105 nets ran the row's
# height there on M3 or M5, at about 31 ohm/um on M3 against M7's 12.5, and
# the 17 crossings over the slew limit at sign-off were among them, 4.8 to
# 5.5 kOhm each (run top-route-5). M2 to M5 are blocked over those gaps, and
# 2 um into each slice where its abstract leaves the edge open, so that a
# crossing has only M7. The row's end strips hold taps and end caps only,
# and the slices' pins stand at least 4.7 um in from their sides. final.tcl
# takes the obstructions off again.
set gap_layers {M2 M3 M4 M5}
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box xMax]]
  }
}
set slice_boxes [lsort -integer -index 0 $slice_boxes]
if {[llength $slice_boxes] != 4} {
  error "global_route.tcl: expected four slices, found [llength $slice_boxes]"
}
set overlap [expr {round(2.0 * $dbu)}]
set gap_edges [list [[$block getDieArea] xMin]]
foreach box $slice_boxes {
  lappend gap_edges [expr {[lindex $box 0] + $overlap}] [expr {[lindex $box 1] - $overlap}]
}
lappend gap_edges [[$block getDieArea] xMax]
set gaps 0
foreach {west east} $gap_edges {
  foreach layer_name $gap_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      $west $row_low $east $row_high
  }
  incr gaps
}
puts [format "global_route.tcl: %d gaps of the slice row closed on %s" $gaps [join $gap_layers {, }]]

pin_access
tee -file $build/5_1_grt_tool.txt -variable route_log $route_command

# ----------------------------------------------------------------------------
# Overflow by layer
# ----------------------------------------------------------------------------

# The router's final table: layer, resource, demand, usage and overflow
set table_rows     0
set in_table       0
set total_overflow -1
foreach line [split $route_log "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set in_table 1
  }
  if {$in_table && [regexp {^\s*(M\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
        $line -> layer resource demand usage horizontal vertical total]} {
    puts $report [format "overflow %-5s resource %8d demand %8d usage %6.2f%% overflow %6d" \
      $layer $resource $demand $usage $total]
    if {$layer eq "Total"} {
      set total_overflow $total
    }
    incr table_rows
  }
}
if {$table_rows == 0 || $total_overflow < 0} {
  error "global_route.tcl: no final congestion table in the router's output"
}

# ----------------------------------------------------------------------------
# Guides by layer
# ----------------------------------------------------------------------------

# Each net's guide boxes, in um, by layer
set guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict lappend guides [[$guide getLayer] getName] [list \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
if {[dict size $guides] == 0} {
  error "global_route.tcl: the global route left no guides"
}

# Routes across a cut line: a vertical line at x (horizontal layers) or a
# horizontal line at y (vertical layers), counted between low and high
proc crossings {guides layer axis at low high} {
  set count 0
  if {![dict exists $guides $layer]} {
    return 0
  }
  foreach box [dict get $guides $layer] {
    lassign $box x0 y0 x1 y1
    if {$axis eq "x"} {
      if {$x0 < $at && $x1 > $at && ($y0 + $y1) / 2 > $low && ($y0 + $y1) / 2 < $high} {
        incr count
      }
    } else {
      if {$y0 < $at && $y1 > $at && ($x0 + $x1) / 2 > $low && ($x0 + $x1) / 2 < $high} {
        incr count
      }
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Crossbar cuts (R10)
# ----------------------------------------------------------------------------

# The cuts stand at the west and east edges of each level-1 half, taken as
# the span of the middle 90% of its registers, and at the die's centre.
proc register_span {block prefix} {
  set xs {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]] &&
        [string match "SDFH*" [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
  }
  if {[llength $xs] == 0} {
    error "global_route.tcl: no registers under $prefix"
  }
  set xs [lsort -real $xs]
  set count [llength $xs]
  return [list [lindex $xs [expr {int(0.05 * $count)}]] [lindex $xs [expr {int(0.95 * $count)}]]]
}

set cuts {}
foreach half {west east} {
  lassign [register_span $block "u_xbar_${half}."] west_edge east_edge
  lappend cuts "level-1 $half, west edge" [expr {$west_edge / $dbu}]
  lappend cuts "level-1 $half, east edge" [expr {$east_edge / $dbu}]
}
lappend cuts "die centre" [expr {$die_width / 2}]

# Band              low             high
set cut_bands [list \
  "slice row"       $slice_y        $crossbar_y \
  "crossbar"        $crossbar_y     $lower_bank_y \
  "lower bank row"  $lower_bank_y   [expr {$lower_bank_y + $sram_height}]]

# Layer  track pitch (um)
set horizontal {
  M2     0.036
  M4     0.048
  M6     0.064
}

foreach {name x} $cuts {
  puts $report [format "cut %-26s x = %8.3f um" $name $x]
  set total 0
  foreach {band low high} $cut_bands {
    set line [format "  %-15s" $band]
    foreach {layer pitch} $horizontal {
      set count [crossings $guides $layer x $x $low $high]
      set tracks [expr {int(($high - $low) / $pitch)}]
      append line [format "  %s %5d of %5d tracks" $layer $count $tracks]
      incr total $count
    }
    puts $report $line
  }
  puts $report [format "  all bands       %5d routes" $total]
}

# ----------------------------------------------------------------------------
# Bank pairs (R6)
# ----------------------------------------------------------------------------

# Routes into each pair channel across its mouth, on the vertical layers
# Layer  track pitch (um)
set vertical {
  M3     0.036
  M5     0.048
  M7     0.064
}

set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  regexp {pair\\?\[(\d)\\?\]\.u_bank\.u_(west|east)\.} [$inst getName] -> bank side
  set box [$inst getBBox]
  dict set channels $bank $side [list \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

foreach bank [lsort -integer [dict keys $channels]] {
  set west_box [dict get $channels $bank west]
  set east_box [dict get $channels $bank east]
  set low  [lindex $west_box 2]
  set high [lindex $east_box 0]
  set y    [lindex $west_box 1]

  set line [format "bank %d channel %.3f to %.3f um, mouth at y = %.3f um:" $bank $low $high $y]
  foreach {layer pitch} $vertical {
    set count  [crossings $guides $layer y [expr {$y + 0.5}] $low $high]
    set tracks [expr {int(($high - $low) / $pitch)}]
    append line [format "  %s %4d of %4d tracks" $layer $count $tracks]
  }
  puts $report $line
}

# Congestion markers near each pair: its SRAMs, channel and 5 um below. The
# router writes the marker file only when some edge overflows.
set markers {}
set marker_file $build/5_1_grt_congestion.rpt
if {[file exists $marker_file]} {
  set channel [open $marker_file r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
          $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $layer]
    }
  }
  close $channel
} elseif {$total_overflow > 0} {
  error "global_route.tcl: $total_overflow overflows but no marker file"
}
if {$total_overflow > 0 && [llength $markers] == 0} {
  error "global_route.tcl: $total_overflow overflows but no marker could be read"
}
puts $report [format "congestion markers %d in all" [llength $markers]]

foreach bank [lsort -integer [dict keys $channels]] {
  set west_box [dict get $channels $bank west]
  set east_box [dict get $channels $bank east]
  set x0 [lindex $west_box 0]
  set x1 [lindex $east_box 2]
  set y0 [expr {[lindex $west_box 1] - 5.0}]
  set y1 [lindex $west_box 3]
  set near {}
  foreach marker $markers {
    lassign $marker x y layer
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      dict incr near $layer
    }
  }
  puts $report [format "bank %d congestion markers: %s" $bank [expr {[dict size $near] ? $near : "none"}]]
}

close $report
puts [exec cat $build/5_1_grt_report.txt]

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The congestion map lives in this session's router, so both pictures are
# taken here. Cells show only at 0.12 um a pixel or finer; the congestion map
# needs 0.3. Off screen the view has no size, so each picture names the die
# as its area.
if {![gui::enabled]} {
  error "global_route.tcl: the pictures need openroad -gui"
}
set die_box [list 0 0 $die_width $die_height]

gui::set_display_controls "*"                      visible false
gui::set_display_controls "Layers/*"               visible true
gui::set_display_controls "Instances/*"            visible true
gui::set_display_controls "Instances/Physical/*"   visible false
gui::set_display_controls "Shape Types/*"          visible true
gui::set_display_controls "Shape Types/Routing/*"  visible false
gui::set_display_controls "Misc/Instances/Names"   visible true
gui::set_display_controls "Misc/Scale bar"         visible true
gui::set_display_controls "Nets/*"                 visible false
save_image -area $die_box -resolution 0.12 $build/shannon_corr_grt.png

gui::set_display_controls "Nets/*"                          visible false
gui::set_display_controls "Heat Maps/Routing Congestion"    visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area $die_box -resolution 0.3 $build/shannon_corr_congestion.png

# ----------------------------------------------------------------------------
# Timing on global route parasitics
# ----------------------------------------------------------------------------

if {$total_overflow > 0} {
  puts "WARNING global_route.tcl: $total_overflow overflows after global route, passed to detailed routing"
}

# Slew and capacitance on the router's wires. Placement parasitics left 202
# pins over the slew limit at SS in run top-route-1. Only repair_design runs
# here: hold repair on global-route parasitics rerouted after every buffer
# and had not ended after 40 minutes in the first run.
estimate_parasitics -global_routing

# Crossing nets are held to 80% of the slew limit at this stage, which
# leaves the rest to detailed routing and extraction. The estimate here fell
# short of the routed wire on crossings: one read 286.8 ps at this stage and
# 496.8 ps at sign-off, behind a BUFx3 that placement repair had put at the
# row's edge (run top-route-4). Every crossing driver is therefore given its
# strongest cell, whatever its estimate; the report below still judges the
# estimate against the budget.
#
# repair_design runs again once they and its first buffers are legalised:
# made stronger after a single repair, 254 drivers and that repair's
# buffers moved cells up to 36.5 um in legalisation, and nets that the
# repair had just mended read up to 384.6 ps of slew again, one at a write
# queue clock gate's enable (run top-route-5, section 6). Making them
# stronger ahead of the first repair stopped the next estimate with EST-0104.
repair_design

set slew_budget [expr {0.8 * [sta::max_slew_check_limit]}]
strengthen_drivers [crossing_nets $block $row_low $row_high] 0.0

global_route -start_incremental
detailed_placement -max_displacement {500 300}
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_grt_repair_congestion.rpt

estimate_parasitics -global_routing
repair_design

global_route -start_incremental
detailed_placement -max_displacement {500 300}
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_grt_repair2_congestion.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
# Far-end slew of every crossing net against the budget
set over      0
set worst     0.0
set worst_pin ""
set crossing  [crossing_nets $block $row_low $row_high]
foreach net $crossing {
  lassign [load_slew $net] slew pin
  if {$slew > $slew_budget} {
    incr over
  }
  if {$slew > $worst} {
    set worst     $slew
    set worst_pin $pin
  }
}
set report [open $build/5_1_grt_report.txt a]
puts $report [format "crossing nets %d: %d over the %.0f ps budget, worst %.1f ps at %s" \
  [llength $crossing] $over $slew_budget $worst $worst_pin]
close $report

set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew}
unset_case_analysis [get_ports {scan_en test_mode}]
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout capacitance slew}

write_db $::env(TOP_OUT)
