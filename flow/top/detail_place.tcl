# ----------------------------------------------------------------------------
# detail_place.tcl: legal placement
# ----------------------------------------------------------------------------

source flow/top/load.tcl

# Repair buffers on wires between the middle and south bands can land in the
# plain slice channels, up to 75 um from the channel's ends. The stock limit
# of 100 rows would strand them there.
detailed_placement -max_displacement {500 300}
optimize_mirroring
check_placement -verbose

global_connect

write_db $::env(TOP_OUT)
