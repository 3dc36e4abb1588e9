# ----------------------------------------------------------------------------
# floorplan.tcl: corr_slice outline, rows and tracks
# ----------------------------------------------------------------------------

read_db $::env(SLICE_IN)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Synthesis gives 15,220 cells of 2,143.2 um2. Swapping its 2,265 DFFHQNx1
# for SDFHx1 adds 0.0729 um2 each, 165.1 um2 in all, and the two SRAMs take
# 2 x 33.25 x 46.8 = 3,112.2 um2. At 54% of the core this asks for
# (2,308.3 + 3,112.2) / 0.54 = 10,038 um2, or 70.8 x 141.7 um at 1:2.
#
# The die is the core plus a margin of 2.16 um, a multiple of both the
# 0.27 um row and the 0.048 um M4 pitch, on each side. Its width is
# 0.432 m + 0.216 um (m = 171), which keeps the M5 pins on tracks when the
# top mirrors the slice (MY), and the core holds 533 rows. That gives a
# 74.088 x 148.230 um die (0.4998:1) around a 69.768 x 143.910 um core of
# 10,040 um2, filled to 54.0%.
set die_width  74.088
set die_height 148.230
set margin     2.160

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

write_db $::env(SLICE_OUT)
