# ----------------------------------------------------------------------------
# image_route.tcl: layout picture of a routed level
# ----------------------------------------------------------------------------

read_db $::env(IMAGE_IN)

# Signal wires and macros; the M1 rails and fillers would cover the rest
set hidden {}
foreach layer {M1 V1} {
  lappend hidden -display_option [list Layers/$layer false]
}

set width 1000
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$hidden $::env(IMAGE_OUT)
