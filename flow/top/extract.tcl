# ----------------------------------------------------------------------------
# extract.tcl: parasitics of a routed top, in a session alone
# ----------------------------------------------------------------------------

# Run apart from any stage that writes the database, since extraction drops
# the detailed router's patches from the database in memory.
source flow/top/load.tcl

set ::clock_tree_built 1
read_sdc flow/shannon_corr.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# The kit has one set of extraction rules, read at both corners
set platform_dir $::env(FLOW_HOME)/platforms/asap7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_SPEF)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators
