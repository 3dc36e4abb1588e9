# ----------------------------------------------------------------------------
# detail_place.tcl: legal placement
# ----------------------------------------------------------------------------

source flow/top/load.tcl

# Repair buffers on wires between the middle and south bands can land in the
# plain slice channels, up to 75 um from the channel's ends. The stock limit
# of 100 rows would strand them there.
# The floorplan holds the crossing and port registers FIRM side by side,
# and repair may size one up into its neighbour (an SDFHx2 one site into the
# next port register in a trial). Such a register is freed for legalisation
# and held again after it.
set block [ord::get_db_block]
set rows  {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set freed {}
dict for {y cells} $rows {
  set right -1
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x_min x_max inst
    if {$x_min < $right} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
    set right [expr {max($right, $x_max)}]
  }
}
puts "detail_place.tcl: [llength $freed] fixed registers overlapping a neighbour freed for legalisation"

detailed_placement -max_displacement {500 300}
foreach inst $freed {
  $inst setPlacementStatus FIRM
}
optimize_mirroring
check_placement -verbose

global_connect

write_db $::env(TOP_OUT)
