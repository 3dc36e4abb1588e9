# ----------------------------------------------------------------------------
# slice_outline.tcl: corr_slice ports as a database for outline views
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set outline_dir  $::env(OUTLINE_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef

# Ports only: the outline view needs the slice's pins, not its logic
read_verilog $outline_dir/corr_slice_ports.v
link_design corr_slice

write_db $outline_dir/0_ports.odb
