# ----------------------------------------------------------------------------
# bands.tcl: die bands and columns from measured macro sizes
# ----------------------------------------------------------------------------

set db  [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Measured sizes
# ----------------------------------------------------------------------------

set slice_master [$db findMaster corr_slice]
set sram_master  [$db findMaster fakeram7_64x256]
if {$slice_master eq "NULL" || $sram_master eq "NULL"} {
  error "bands.tcl: corr_slice or fakeram7_64x256 has no LEF in the database"
}

set slice_width  [expr {double([$slice_master getWidth])  / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set sram_width   [expr {double([$sram_master getWidth])   / $dbu}]
set sram_height  [expr {double([$sram_master getHeight])  / $dbu}]

# ----------------------------------------------------------------------------
# Chosen widths (um)
# ----------------------------------------------------------------------------

# Band or channel   width
set south_band      45.0
set slice_channel   10.0
set crossbar_band   50.0
set bank_channel    15.0
set bank_row_gap    4.32
set core_margin     1.08

# ----------------------------------------------------------------------------
# Derived bands
# ----------------------------------------------------------------------------

# Four columns, each a slice with half a channel on either side and its two
# bank pairs centred above it. Die sizes round up to 0.432 um across (eight
# sites) and 0.54 um up (two rows).
set column_pitch [expr {$slice_width + $slice_channel}]
set die_width    [expr {ceil(4 * $column_pitch / 0.432) * 0.432}]

set slice_y      $south_band
set crossbar_y   [expr {$slice_y + $slice_height}]
set lower_bank_y [expr {$crossbar_y + $crossbar_band}]
set upper_bank_y [expr {$lower_bank_y + $sram_height + $bank_row_gap}]
set die_height   [expr {ceil(($upper_bank_y + $sram_height + $core_margin) / 0.54) * 0.54}]

set pair_width   [expr {2 * $sram_width + $bank_channel}]
if {$pair_width > $column_pitch} {
  error "bands.tcl: a bank pair ($pair_width um) is wider than its column ($column_pitch um)"
}

puts [format "bands.tcl: slice %.3f x %.3f um, SRAM %.3f x %.3f um" \
  $slice_width $slice_height $sram_width $sram_height]
puts [format "bands.tcl: die %.3f x %.3f um, column pitch %.3f um, slice channel %.3f um" \
  $die_width $die_height $column_pitch $slice_channel]
puts [format "bands.tcl: slice row %.3f to %.3f, crossbar %.3f to %.3f, banks %.3f to %.3f um" \
  $slice_y $crossbar_y $crossbar_y $lower_bank_y $lower_bank_y [expr {$upper_bank_y + $sram_height}]]
