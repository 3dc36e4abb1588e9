# ----------------------------------------------------------------------------
# detail_place.tcl: legal placement
# ----------------------------------------------------------------------------

source flow/top/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

write_db $::env(TOP_OUT)
