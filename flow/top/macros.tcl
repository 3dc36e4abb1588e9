# ----------------------------------------------------------------------------
# macros.tcl: slices in the slice row, bank pairs above them
# ----------------------------------------------------------------------------

read_db $::env(TOP_IN)
source flow/top/bands.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

# Slices by instance name, SRAMs by their bank and side in the hierarchy
set slices {}
set srams  {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "corr_slice"} {
    if {![regexp {^u_slice(\d)$} $name -> index]} {
      error "macros.tcl: unexpected slice instance $name"
    }
    dict set slices $index $name
  } elseif {$master eq "fakeram7_64x256"} {
    if {![regexp {pair\\?\[(\d)\\?\]\.u_bank\.u_(west|east)\.} $name -> bank side]} {
      error "macros.tcl: SRAM $name has no bank and side in its name"
    }
    dict set srams $bank $side $name
  }
}

if {[dict size $slices] != 4} {
  error "macros.tcl: expected four slices, found [dict size $slices]"
}
if {[dict size $srams] != 8} {
  error "macros.tcl: expected eight banks, found [dict size $srams]"
}

# ----------------------------------------------------------------------------
# Slice row
# ----------------------------------------------------------------------------

# Slices alternate R0 and MY, so neighbours face each other with like edges:
# logic to logic across the channels of columns 0-1 and 2-3, SRAMs to SRAMs
# across the middle one.
#
# place_macro moves an origin up to the 0.048 um grid, which widened two
# channels to 10.008 um in top-cts-1. The origins are put on that grid here,
# one pitch apart, with the pitch rounded down so that no channel is wider
# than its limit.
set macro_grid  0.048
set slice_pitch [expr {floor(($slice_width + $slice_channel) / $macro_grid) * $macro_grid}]
set first_x     [expr {ceil($slice_channel / 2 / $macro_grid) * $macro_grid}]
foreach index [lsort [dict keys $slices]] {
  set x [expr {$first_x + $index * $slice_pitch}]
  set orientation [expr {$index % 2 ? "MY" : "R0"}]
  place_macro -macro_name [dict get $slices $index] \
    -location [list $x $slice_y] -orientation $orientation
}

# The channels between slices stay plain: the placer put up to 1,399 cells
# in each in top-cts-1, which the floorplan's limit does not allow.
foreach index {0 1 2} {
  set west_box [[$block findInst [dict get $slices $index]] getBBox]
  set east_box [[$block findInst [dict get $slices [expr {$index + 1}]]] getBBox]
  odb::dbBlockage_create $block \
    [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
  puts [format "macros.tcl: channel %d plain, %.3f um wide" $index \
    [expr {double([$east_box xMin] - [$west_box xMax]) / $dbu}]]
}

# So do the strips between the row's ends and the die's edges. Global route
# closes every gap of the row on M2 to M5 so that crossings take M7, and
# the cells that the placer had put in these strips then had their pins
# under that obstruction (56 shorts that detailed routing could not clear,
# run top-route-6).
set core      [$block getCoreArea]
set west_box  [[$block findInst [dict get $slices 0]] getBBox]
set east_box  [[$block findInst [dict get $slices 3]] getBBox]
odb::dbBlockage_create $block \
  [$core xMin] [$west_box yMin] [$west_box xMin] [$west_box yMax]
odb::dbBlockage_create $block \
  [$east_box xMax] [$east_box yMin] [$core xMax] [$east_box yMax]
puts [format "macros.tcl: row end strips plain, %.3f and %.3f um wide" \
  [expr {double([$west_box xMin] - [$core xMin]) / $dbu}] \
  [expr {double([$core xMax] - [$east_box xMax]) / $dbu}]]

# ----------------------------------------------------------------------------
# Bank rows
# ----------------------------------------------------------------------------

# Bank k sits in column k mod 4, banks 0 to 3 in the lower row and 4 to 7 in
# the upper one, so each level-1 half (banks 0, 1, 4, 5 and 2, 3, 6, 7) has
# the two columns above its slices. The SRAM pins are on the LEF's west edge:
# the west SRAM is mirrored so that both face the pair channel.
foreach bank [lsort [dict keys $srams]] {
  set column [expr {$bank % 4}]
  set y      [expr {$bank < 4 ? $lower_bank_y : $upper_bank_y}]
  set centre [expr {($column + 0.5) * $column_pitch}]

  place_macro -macro_name [dict get $srams $bank west] -orientation MY \
    -location [list [expr {$centre - $bank_channel / 2 - $sram_width}] $y]
  place_macro -macro_name [dict get $srams $bank east] -orientation R0 \
    -location [list [expr {$centre + $bank_channel / 2}] $y]
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts [format "macros.tcl: %-44s %-3s (%8.3f, %8.3f) to (%8.3f, %8.3f)" \
    [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

write_db $::env(TOP_OUT)
