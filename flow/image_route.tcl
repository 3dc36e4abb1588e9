# ----------------------------------------------------------------------------
# image_route.tcl: layout picture of a routed level
# ----------------------------------------------------------------------------

read_db $::env(IMAGE_IN)

# Signal wires and macros; the M1 rails and fillers would cover the rest
set hidden {}
foreach layer {M1 V1} {
  lappend hidden -display_option [list Layers/$layer false]
}

save_image -width 1000 {*}$hidden $::env(IMAGE_OUT)
