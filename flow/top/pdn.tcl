# ----------------------------------------------------------------------------
# pdn.tcl: taps, rails, M5 straps and the M8-M9 mesh
# ----------------------------------------------------------------------------

read_db $::env(TOP_IN)

# ----------------------------------------------------------------------------
# Row cuts and taps
# ----------------------------------------------------------------------------

# The 2.16 um keep-out leaves room for the SRAM pins' escapes on M4 and for
# the hold buffers that their inputs need next to them.
set keep_out 2.16

cut_rows \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out

# Row pieces inside the plain slice channels go, so that no cell, tap or
# end cap can stand there under the channels' placement blockages.
set block   [ord::get_db_block]
set removed 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$row_box xMin] >= [$box xMin] && [$row_box xMax] <= [$box xMax] &&
        [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "pdn.tcl: $removed row pieces removed from the slice channels"

# Taps every 25 um keep every cell well inside the kit's 30 um rule
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $keep_out \
  -halo_width_y   $keep_out

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M6 and M7 stay free for the crossbar and for crossing the slices, so the M5
# straps go straight up to the M8 mesh. The M9 straps are the supply pins,
# under the bump array.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 10.8 -offset 2.7 -spacing 0.072
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 10.8 -offset 2.7 -spacing 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 10.8 -offset 2.7 -spacing 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen's default arrays break the deck's via spacing above M6, so the
# stack through V6 and the M8-M9 vias get explicit cut pitches.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole width. Denser M5 straps
# over each SRAM reach them and rise to the mesh.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [list $keep_out $keep_out $keep_out $keep_out]

add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 5.4 -offset 1.35 -spacing 0.072

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slices' supply pins are M5 straps across their full height. The mesh
# joins them where its M8 straps cross.
define_pdn_grid -name slice -macro -cells corr_slice -voltage_domains CORE \
  -grid_over_pg_pins

add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_OUT)
