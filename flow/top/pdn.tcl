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
# Strap positions
# ----------------------------------------------------------------------------

source flow/top/bands.tcl

set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

set slice_box ""
set bank_box  ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    corr_slice {
      set slice_box $box
    }
    fakeram7_64x256 {
      if {$bank_box eq "" || [$box xMin] < [$bank_box xMin] ||
          ([$box xMin] == [$bank_box xMin] && [$box yMin] < [$bank_box yMin])} {
        set bank_box $box
      }
    }
  }
}
if {$slice_box eq "" || $bank_box eq ""} {
  error "pdn.tcl: no placed corr_slice or fakeram7_64x256"
}
set slice_middle   [expr {([$slice_box yMin] + [$slice_box yMax]) / 2.0 / $dbu}]
set channel_middle [expr {[$bank_box xMax] / double($dbu) + $bank_channel / 2}]

proc grid_offset {position origin pitch} {
  return [expr {round(fmod($position - $origin + 1000 * $pitch, $pitch) * 1000) / 1000.0}]
}

# The analysis joins a slice's whole current to the middle of each of its M5
# supply pins, so an M8 pair straddles the slice row's middle, 0.5 um from it
# on each side. Without it the slices' M5 carried 2 mA a pin to an M8 strap
# up to 6 um away.
#
# M8 straps are 0.64 um wide, because a stack from M5 to a wider strap leaves
# M6 wider than the deck's 640 nm limit across the layer. The pairs stand
# 3.6 um apart everywhere, 1.32 um between pairs against the deck's 1 um
# between long M8 edges, so that more stacks share the current of their
# eight rows of cuts. The south band's M5 then runs at most 1.8 um to a stack.
set m8_width   0.64
set m8_spacing 1.0
set m8_pitch   3.6
set m8_offset  [grid_offset [expr {$slice_middle - ($m8_width + $m8_spacing) / 2}] $core_y $m8_pitch]
set slice_m8_pitch  $m8_pitch
set slice_m8_offset [grid_offset [expr {$slice_middle - ($m8_width + $m8_spacing) / 2}] \
                       [expr {[$slice_box yMin] / double($dbu)}] $slice_m8_pitch]

# One M5 pair in the middle of every bank channel, at an eighth of the
# column pitch. At 10.8 um a channel's rails met a single pair at one end,
# since the next one fell inside the SRAM halo.
set m5_pitch   [expr {round($column_pitch / 8 * 1000) / 1000.0}]
set m5_offset  [grid_offset [expr {$channel_middle - 0.156}] $core_x $m5_pitch]

# Nine M9 pairs every 50 um, with a VSS strap under the middle of each VSS
# bump column (x = 50 um and every 50 um on) and a VDD strap under each VDD
# column 25 um away. Each 16 um pad then covers three straps of its net. The
# columns are those of scripts/bump_sources.py.
set bump_pitch 50.0
set m9_width   1.6
set m9_pitch   [expr {round($bump_pitch / 9 * 1000) / 1000.0}]
set m9_spacing [expr {round(($bump_pitch / 2 - 4 * $m9_pitch - $m9_width) * 1000) / 1000.0}]
set m9_offset  [grid_offset $bump_pitch $core_x $m9_pitch]

puts [format "pdn.tcl: M5 pitch %.3f offset %.3f, M8 offset %.3f (%.3f over the slices), M9 pitch %.3f offset %.3f spacing %.3f" \
  $m5_pitch $m5_offset $m8_offset $slice_m8_offset $m9_pitch $m9_offset $m9_spacing]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M6 and M7 stay free for the crossbar and for crossing the slices, so the M5
# straps go straight up to the M8 mesh. The M9 straps are the supply pins,
# under the bump array.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch $m5_pitch -offset $m5_offset -spacing 0.072
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -spacing $m8_spacing
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -spacing $m9_spacing

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen's default arrays break the deck's via spacing above M6, so the
# stack through V6 and the M8-M9 vias get explicit cut pitches.
#
# Eight rows of cuts give 600 nm of M6 and leave M7 past the last V7 at both
# ends. A stack across the full height of the earlier 1.6 um M8 strap left
# M6 1,536 nm tall and V7 without M7 enclosure.
set stack_rows 8

add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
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
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slices' supply pins are M5 straps across their full height. Their own
# M8 pairs join them and rise to the core's M9.
define_pdn_grid -name slice -macro -cells corr_slice -voltage_domains CORE \
  -grid_over_pg_pins

add_pdn_stripe -grid slice -layer M8 -width $m8_width -pitch $slice_m8_pitch \
  -offset $slice_m8_offset -spacing $m8_spacing

add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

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
