# ----------------------------------------------------------------------------
# detail_route.tcl: detailed route on M2 to M7
# ----------------------------------------------------------------------------

read_db $::env(TOP_IN)

# The global route's guides travel in the database
if {![grt::have_routes]} {
  error "detail_route.tcl: $::env(TOP_IN) holds no global route"
}

set build $::env(TOP_BUILD)

set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route \
  -output_drc           $build/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

check_antennas -report_file $build/5_2_antennas.rpt

write_db $::env(TOP_OUT)
