# ----------------------------------------------------------------------------
# image_route.tcl: layout picture of the routed slice
# ----------------------------------------------------------------------------

read_db $::env(SLICE_IN)

# Signal wires on M2 to M5 and the SRAMs; the M1 rails and fillers would
# cover the rest
set hidden {}
foreach layer {M1 V1} {
  lappend hidden -display_option [list Layers/$layer false]
}

save_image -width 1000 {*}$hidden $::env(SLICE_IMAGE)
