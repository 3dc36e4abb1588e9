# ----------------------------------------------------------------------------
# synth_hook.tcl: slice instances without parameter values
# ----------------------------------------------------------------------------

# Slang writes the default LANES onto each black-box instance, and OpenROAD's
# netlist reader stops on a parameter list. The slices are built at their
# default, so the value carries nothing.
setparam -unset LANES t:corr_slice
