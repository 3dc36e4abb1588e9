# ----------------------------------------------------------------------------
# views.tcl: one hand-off view of the routed top
# ----------------------------------------------------------------------------

set view     $::env(TOP_VIEW)
set view_dir $::env(TOP_VIEWS)
file mkdir $view_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# The routed top gives write_abstract_lef its real wires, so the
# obstructions are the occupied layers as they stand.
if {$view eq "lef"} {
  read_db $::env(TOP_IN)
  write_abstract_lef -bloat_occupied_layers $view_dir/shannon_corr.lef
  write_verilog $view_dir/shannon_corr.v

  set channel [open $view_dir/shannon_corr.lef r]
  set text    [read $channel]
  close $channel
  foreach net {VDD VSS} {
    if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> pin_text] ||
        ![string match "*LAYER M9*" $pin_text]} {
      error "views.tcl: supply pin $net is not on M9"
    }
  }
  puts "views.tcl: shannon_corr.lef and shannon_corr.v written"
  exit
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# Each timing view is written in a session of its own: with several corners
# loaded, the fast view gets the slow corner's clock-to-output and hides
# hold at the top.
# View     process
set process [dict get {
  slow     SS
  typical  TT
  fast     FF
} $view]

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $::env(TOP_SLICE_VIEWS)/corr_slice_$view.lib

read_db $::env(TOP_IN)

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps), which the chip would then count twice.
set channel [open $::env(TOP_SDC) r]
set sdc     [read $channel]
close $channel

if {![regsub -all -line {^\s*set_driving_cell\s.*$} $sdc {} sdc]} {
  error "views.tcl: $::env(TOP_SDC) has no set_driving_cell to remove"
}

set model_sdc $view_dir/shannon_corr_$view.sdc
set channel   [open $model_sdc w]
puts -nonewline $channel $sdc
close $channel

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, used at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/shannon_corr_$view.spef
read_spef  $view_dir/shannon_corr_$view.spef

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min

# The model would otherwise carry the port's source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model \
  -library_name shannon_corr_$view \
  -cell_name    shannon_corr \
  $view_dir/shannon_corr_$view.lib

puts "views.tcl: shannon_corr_$view.lib and .spef written at the $process corner"
