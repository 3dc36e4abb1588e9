# ----------------------------------------------------------------------------
# floorplan.tcl: shannon_corr die, rows and tracks
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Technology, cells and macros
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $::env(TOP_SLICE_LEF)

read_verilog $::env(TOP_IN)
link_design shannon_corr

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

source flow/top/bands.tcl

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform_dir/openRoad/make_tracks.tcl

write_db $::env(TOP_OUT)
