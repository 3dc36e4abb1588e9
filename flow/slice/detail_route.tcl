# ----------------------------------------------------------------------------
# detail_route.tcl: detailed route on M2 to M5
# ----------------------------------------------------------------------------

read_db $::env(SLICE_IN)

# The global route's guides travel in the database
if {![grt::have_routes]} {
  error "detail_route.tcl: $::env(SLICE_IN) holds no global route"
}

set report_dir $::env(SLICE_DIR)/reports
file mkdir $report_dir

set_routing_layers -signal M2-M5 -clock M4-M5

detailed_route \
  -output_drc           $report_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

check_antennas -report_file $report_dir/5_2_antennas.rpt

write_db $::env(SLICE_OUT)
