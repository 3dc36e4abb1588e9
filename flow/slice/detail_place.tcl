# ----------------------------------------------------------------------------
# detail_place.tcl: legal placement
# ----------------------------------------------------------------------------

source   $::env(SLICE_FLOW)/load.tcl
read_sdc $::env(SLICE_SDC)

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

write_db $::env(SLICE_OUT)
