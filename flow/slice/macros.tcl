# ----------------------------------------------------------------------------
# macros.tcl: reference SRAMs stacked on the west edge
# ----------------------------------------------------------------------------

read_db $::env(SLICE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# SRAMs by query
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 2} {
  error "macros.tcl: expected two SRAMs, found [llength $srams]"
}

# ----------------------------------------------------------------------------
# Stack
# ----------------------------------------------------------------------------

# MY turns the pins on the LEF's west edge to face east, into the logic.
# Each SRAM starts on a multiple of 2.16 um from the core origin, a common
# multiple of the 0.27 um row and the 0.048 um M4 pitch, so its M4 pins lie
# on tracks. The 46.8 um SRAM then repeats every 47.52 um.
set stack_pitch 47.52
set x [expr {double([$core xMin]) / $dbu}]
set y [expr {double([$core yMin]) / $dbu}]

foreach entry $srams {
  set name [lindex $entry 0]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  set y [expr {$y + $stack_pitch}]
}

foreach entry $srams {
  set inst [lindex $entry 1]
  set box  [$inst getBBox]
  puts [format "macros.tcl: %-40s %s at (%.3f, %.3f) to (%.3f, %.3f)" \
    [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

write_db $::env(SLICE_OUT)
