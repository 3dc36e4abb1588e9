# ----------------------------------------------------------------------------
# taps.tcl: row cuts around the SRAMs and well taps
# ----------------------------------------------------------------------------

read_db $::env(SLICE_IN)

# The 2.16 um keep-out leaves room for the SRAM pins' escapes on M4 and
# for the hold buffers that the SRAM inputs need next to them.
set keep_out 2.16

cut_rows \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out

# Taps every 25 um keep every cell well inside the kit's 30 um rule
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $keep_out \
  -halo_width_y   $keep_out

write_db $::env(SLICE_OUT)
