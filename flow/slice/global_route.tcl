# ----------------------------------------------------------------------------
# global_route.tcl: global route on M2 to M5 and repair on its wires
# ----------------------------------------------------------------------------

source $::env(SLICE_FLOW)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

set report_dir $::env(SLICE_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The partition routes M1 to M5. M1 carries only the cells' pins and rails,
# so signals start on M2, and the clock keeps to M4 and M5.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

pin_access
global_route \
  -congestion_report_file $report_dir/5_1_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Margins for the detailed router's detours over the global route: without
# them three scan and logic pins came out of routing at up to 329 ps of
# slew at SS against the 320 ps limit
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold  -hold_margin  20

# Cells moved by the repair are legalized and their nets routed again
global_route -start_incremental
detailed_placement
# The incremental pass can leave a few overflows where the first pass left
# none, and without -allow_congestion it stops the flow with GRT-0232. What
# it leaves is listed in its report and judged by detailed routing.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/5_1_congestion_repair.rpt

check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF holds no antenna rules, so there is nothing to
# repair. The check runs anyway and its count goes to the log.
check_antennas -report_file $report_dir/5_1_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout capacitance slew}

write_db $::env(SLICE_OUT)
