# ----------------------------------------------------------------------------
# image.tcl: layout picture of the placed slice
# ----------------------------------------------------------------------------

read_db $::env(SLICE_IN)

# Cells, SRAMs, pins and the M5 straps; the M1 and M2 rails would hide the cells
set hidden {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4} {
  lappend hidden -display_option [list Layers/$layer false]
}

save_image -width 700 {*}$hidden $::env(SLICE_IMAGE)
