# ----------------------------------------------------------------------------
# load.tcl: corners, database, slice models and constraints
# ----------------------------------------------------------------------------

# The slice flow's loader sets up both corners, the RC values and the cells
# kept out of repair, and reads the database named in SLICE_IN.
set ::env(SLICE_IN) $::env(TOP_IN)
source flow/slice/load.tcl

# The routed slice's models, one for each corner
set slice_libs [string trim $::env(TOP_SLICE_LIBS)]
if {[llength $slice_libs] != 2} {
  error "load.tcl: expected the slow and fast corr_slice models, got '$slice_libs'"
}
foreach lib $slice_libs {
  if {![regexp {corr_slice_(slow|fast)\.lib$} $lib -> corner]} {
    error "load.tcl: $lib names no corner"
  }
  read_liberty -corner $corner $lib
}

read_sdc flow/shannon_corr.sdc

# Signals route to M7 and cross the slices on M6 and M7, which the slices'
# obstructions on M1 to M5 leave as the only layers over them.
set_routing_layers -signal M2-M7 -clock M4-M7
