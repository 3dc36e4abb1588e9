# ----------------------------------------------------------------------------
# load.tcl: corners, database and parasitics for timing stages
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

source $platform_dir/liberty_suppressions.tcl

# The fast RVT SIMPLE library has XOR and XNOR arcs that the slow one lacks.
# Timing keeps the slow library's arcs, so the extra ones are only noise.
suppress_message STA 1111

define_corners slow fast

# Corner  process
foreach {corner process} {
  slow    SS
  fast    FF
} {
  foreach vt {L R SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  }

  # The SRAM has one typical view, used at both corners
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

read_db $::env(SLICE_IN)
source  $platform_dir/setRC.tcl

# Cells kept out of repair: the platform's congestion list, clock gates,
# latches, falling-edge scan flops and plain flops
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFF* DHL* DLL*}]

# Hold repair with the delay cells HB1xp67 to HB3xp67, which the platform's
# list keeps out of every other repair. Hold repair at the slice's input
# budget of -20 ps put about 4,500 plain buffers among the input registers
# at the south edge, and global routing overflowed there (86 and 128 in two
# trials); a delay cell gives the same delay in fewer cells. Freed for the
# whole flow, they also became port and repair buffers (an HB1xp67 of 92 ps
# on an output), so they are freed only for the hold repair itself. With
# HB4xp67 among them, hold repair put three of them (120 ps each at SS) on
# one input and missed setup by 22.2 ps at global route; with HB1xp67 to
# HB3xp67 setup was met by 8.8 ps there, with HB1xp67 and HB2xp67 alone by
# 4.2 ps and 442 more cells. The top's flow loads this file and repairs
# hold the same way.
proc repair_hold {args} {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7*}]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}
