# ----------------------------------------------------------------------------
# pins.tcl: slice pins on the north and south edges
# ----------------------------------------------------------------------------

read_db $::env(SLICE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# M5 tracks and pin shape
set track_offset 0.012
set track_pitch  0.048
set pin_size     {0.024 0.192}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# North: read requests and responses to the crossbar. The request pins sit
# in the middle of the response bus, so the order reads the same once the
# slice is mirrored.
set response_data [port_names {rdrsp_data*}]
set north [concat \
  [lrange $response_data 0 127] \
  [port_names {rdreq_*}] \
  [port_names {rdrsp_valid}] \
  [lrange $response_data 128 end]]

# South: reference writes, commands, costs, clock, reset and test
set south [concat \
  [port_names {refwr_*}] \
  [port_names {cmd_*}] \
  [port_names {clk}] \
  [port_names {rst_n}] \
  [port_names {scan_*}] \
  [port_names {test_mode}] \
  [port_names {tap_*}]]

set placed [concat $north $south]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name ni $placed} {
    error "pins.tcl: port $name has no edge"
  }
}

# ----------------------------------------------------------------------------
# Spans
# ----------------------------------------------------------------------------

# The SRAM stack blocks M1 to M4 from the south edge upward, so south pins
# start east of it and its keep-out. North pins span the whole core.
set sram_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
  }
}
set keep_out 2.16

set core_west  [expr {double([$core xMin]) / $dbu}]
set core_east  [expr {double([$core xMax]) / $dbu}]
set south_west [expr {double($sram_east) / $dbu + $keep_out}]
set die_north  [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc place_edge {names west east y} {
  global track_offset track_pitch pin_size
  set count  [llength $names]
  set first  [expr {int(ceil(($west - $track_offset) / $track_pitch))}]
  set last   [expr {int(floor(($east - $track_offset) / $track_pitch))}]
  set tracks [expr {$last - $first + 1}]
  set step   [expr {$tracks / $count}]
  if {$step < 1} {
    error "pins.tcl: $count pins do not fit between $west and $east um"
  }

  # Centre the pins in the span
  set track [expr {$first + ($tracks - 1 - ($count - 1) * $step) / 2}]
  set start [expr {$track_offset + $track * $track_pitch}]
  foreach name $names {
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    incr track $step
  }
  puts [format "pins.tcl: %d pins from x = %.3f um, every %d tracks" $count $start $step]
}

# Pin centres lie half a pin length inside the die edge
set inset [expr {[lindex $pin_size 1] / 2}]
place_edge $north $core_west  $core_east [expr {$die_north - $inset}]
place_edge $south $south_west $core_east $inset

write_db $::env(SLICE_OUT)
