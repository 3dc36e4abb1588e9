# ----------------------------------------------------------------------------
# report.tcl: timing, cells and area at placement
# ----------------------------------------------------------------------------

source flow/top/load.tcl
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(TOP_OUT) w]

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

# Taps and end caps are counted apart; macros are the slices and SRAMs
set cells      0
set taps       0
set macros     0
set flops      0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      incr flops
    }
  }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]

puts $report [format "cells            %8d  (flops %d)" $cells $flops]
puts $report [format "taps and caps    %8d" $taps]
puts $report [format "macros           %8d" $macros]
puts $report [format "cell area        %10.1f um2" $cell_area]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "core area        %10.1f um2" $core_area]
puts $report [format "utilization      %8.1f %%  (cells over the core less macros)" \
  [expr {100.0 * $cell_area / $free_area}]]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Ideal clocks, with the SDC's derates and uncertainty. The flow's SDC leaves
# scan_en and test_mode free; the func figures hold both at 0 as sign-off's
# func mode does.
foreach mode {flow func} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  puts $report [format "%-5s setup WNS slow  %8.1f ps" $mode [sta::worst_slack -max -scene slow]]
  puts $report [format "%-5s setup TNS slow  %8.1f ps" $mode [sta::total_negative_slack -max -scene slow]]
  puts $report [format "%-5s hold WNS fast   %8.1f ps" $mode [sta::worst_slack -min -scene fast]]
  puts $report [format "%-5s hold TNS fast   %8.1f ps" $mode [sta::total_negative_slack -min -scene fast]]
}

# ----------------------------------------------------------------------------
# Worst setup paths in func
# ----------------------------------------------------------------------------

# One line a path: slack, logic depth (cells on the data path), start, end
puts $report ""
puts $report [format "%-10s %-6s %-60s %s" "slack(ps)" "depth" "startpoint" "endpoint"]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 40 \
  -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set slack [get_property $path slack]
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  puts $report [format "%-10.1f %-6d %-60s %s" $slack $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

close $report
puts [exec cat $::env(TOP_OUT)]

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew}
check_setup -verbose
