# ----------------------------------------------------------------------------
# pdn.tcl: M1 and M2 rails, M5 straps and supply pins
# ----------------------------------------------------------------------------

read_db $::env(SLICE_IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M5 straps are the slice's supply pins, which the top joins from M6.
# The top's sign-off feeds each pin at its middle with its share of the
# slice's current. With pairs every 5.4 um, the busiest VDD pin carried
# 1.84 mA over its 0.54 um of M5 to the nearest stack, 3.8 mV of the 14.9 mV
# drop at the slices (run top-route-4). Pairs every 2.7 um halve each
# pin's share, at the cost of 12% of the slice's M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 2.7  -offset 0.3 -spacing 0.072

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The core grid's M5 straps cross the SRAMs, whose supply pins are M4 bars
# across their whole width, so one via layer joins them. The grid stops at
# M5, below the M6 to M7 and M8 to M9 vias that need a -cut_pitch.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16}

add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $::env(SLICE_OUT)
