# ----------------------------------------------------------------------------
# abstract.tcl: corr_slice LEF abstract or one-corner timing model
# ----------------------------------------------------------------------------

read_db $::env(SLICE_PLACED)

set view    $::env(VIEW)
set out_dir $::env(ABSTRACT_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# A view is replaced only when its text changes, so a slice run that leaves
# the view as it was does not rebuild the top from its floorplan on.
proc install_view {scratch target} {
  if {[file exists $target]} {
    set channel [open $scratch r]
    set new [read $channel]
    close $channel
    set channel [open $target r]
    set old [read $channel]
    close $channel
    if {$new eq $old} {
      file delete $scratch
      puts "abstract.tcl: [file tail $target] unchanged"
      return
    }
  }
  file rename -force $scratch $target
  puts "abstract.tcl: [file tail $target] written"
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# A placed slice has no signal wires yet, so write_abstract_lef would leave
# M3 and M4 open and let the top route through the slice. Its obstructions
# are replaced by the whole outline on M1 to M5, the partition's layers.
if {$view eq "lef"} {
  set raw_lef $out_dir/corr_slice_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef

  set die    [$block getDieArea]
  set width  [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]

  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5} {
    append obstruction [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width $height]
  }
  append obstruction "  END\n"

  set channel [open $raw_lef r]
  set text    [read $channel]
  close $channel

  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
    error "abstract.tcl: no OBS section in $raw_lef"
  }
  foreach net {VDD VSS} {
    if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> pin_text] ||
        ![string match "*LAYER M5*" $pin_text]} {
      error "abstract.tcl: supply pin $net is not on M5"
    }
  }

  set channel [open $out_dir/corr_slice.lef.new w]
  puts -nonewline $channel $text
  close $channel
  install_view $out_dir/corr_slice.lef.new $out_dir/corr_slice.lef
  puts [format "abstract.tcl: corr_slice.lef %.3f x %.3f um, OBS M1 to M5" $width $height]
  exit
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# Views are written one corner a session: with both corners loaded, the fast
# view gets the slow corner's clock-to-output and hides hold at the top.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# View     process
set process [dict get {
  slow     SS
  typical  TT
  fast     FF
} $view]

source $platform_dir/liberty_suppressions.tcl

foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps), which the top would then count twice.
set channel [open flow/corr_slice.sdc r]
set sdc     [read $channel]
close $channel

set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc {} sdc]
if {$removed == 0} {
  error "abstract.tcl: flow/corr_slice.sdc has no set_driving_cell to remove"
}

set model_sdc $out_dir/corr_slice_model.sdc
set channel   [open $model_sdc w]
puts -nonewline $channel $sdc
close $channel

read_sdc $model_sdc

# ----------------------------------------------------------------------------
# Parasitics and model
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model \
  -library_name corr_slice_$view \
  -cell_name    corr_slice \
  $out_dir/corr_slice_$view.lib.new
install_view $out_dir/corr_slice_$view.lib.new $out_dir/corr_slice_$view.lib

puts "abstract.tcl: corr_slice_$view.lib from the $process corner"
