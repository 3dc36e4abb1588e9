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
