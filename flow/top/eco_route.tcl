# ----------------------------------------------------------------------------
# eco_route.tcl: detailed route of the repaired top
# ----------------------------------------------------------------------------

read_db $::env(TOP_IN)

set build $::env(TOP_BUILD)
set stage $::env(TOP_ECO_STAGE)
set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "eco_route.tcl: $::env(TOP_IN) holds no global route"
}

# Every signal net is routed again on the global route's guides, which the
# repair's incremental global route updated for the nets it changed. A
# reroute of the changed nets alone, with every net of a cell within a
# micron of a changed cell (about 8,000 nets), took as long as a full route,
# since the router's passes visit every region of the top, and it stopped
# three times on DRT-1231 in its third pass at a pin of a net that had kept
# its wires, each time at another pin (run top-route-6). The full route of
# the same top ended with no violation.
set taken_up 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr taken_up
}
puts "eco_route.tcl: wires of $taken_up nets taken up"

set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route \
  -output_drc           $build/${stage}_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

check_antennas -report_file $build/${stage}_antennas.rpt

write_db $::env(TOP_OUT)
