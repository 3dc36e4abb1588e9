# ----------------------------------------------------------------------------
# report_place.tcl: timing, area and worst paths at placement
# ----------------------------------------------------------------------------

source   $::env(SLICE_FLOW)/load.tcl
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(SLICE_REPORT) w]

proc line {format args} {
  puts $::out [format $format {*}$args]
}

# Worst slack and its sum over failing endpoints, in ps
proc slack_summary {scene path_delay} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

line "corr_slice at placement: [file tail $::env(SLICE_IN)]"
line "Clocks are ideal (no tree yet); parasitics are placement estimates."
line "Derates, uncertainty, scan flops and clock gates are in; scan_en and test_mode are free."
line ""
line "%-28s %10s %12s %10s" Check "Worst (ps)" "Total (ps)" Failing
foreach {label scene path_delay} {
  "setup, slow corner" slow max
  "hold, fast corner"  fast min
  "hold, slow corner"  slow min
} {
  lassign [slack_summary $scene $path_delay] worst total failing
  line "%-28s %10.1f %12.1f %10d" $label $worst $total $failing
}

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts    [dict create logic 0 flop 0 buffer 0 tap 0 sram 0]
set areas     [dict create logic 0.0 flop 0.0 buffer 0.0 tap 0.0 sram 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDFH* $name]} {
    set kind flop
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

line ""
line "%-28s %10s %12s" Instances Count "Area (um2)"
set cells 0
set cell_area 0.0
foreach kind {flop logic buffer tap sram} {
  line "%-28s %10d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]
  if {$kind ne "sram"} {
    incr cells [dict get $counts $kind]
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }
}
line "%-28s %10d %12.1f" "standard cells" $cells $cell_area
set used [expr {$cell_area + [dict get $areas sram]}]
line ""
line "Core %.3f x %.3f um, %.1f um2; cells, taps and SRAMs fill %.1f%%." \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area \
  [expr {100.0 * $used / $core_area}]

# ----------------------------------------------------------------------------
# Worst setup paths
# ----------------------------------------------------------------------------

# Depth counts the cells between launch and capture
proc path_table {title args} {
  line ""
  line $title
  line "%9s %6s  %-50s %s" "Slack" Depth Startpoint Endpoint
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 15 \
                      -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set start [get_property $path_end startpoint]
    set cells {}
    foreach point [lrange [get_property $path_end points] 1 end-1] {
      set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
    line "%9.1f %6d  %-50s %s" [expr {[$path_end slack] * 1e12}] [llength $cells] \
      [get_full_name $start] [get_full_name [$path_end pin]]
  }
}

path_table "Worst setup paths at the slow corner, one for each endpoint:"
path_table "Worst register to register paths at the slow corner:" \
  -from [all_registers -clock_pins] -to [all_registers -data_pins]
close $out

report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -format full_clock_expanded >> $::env(SLICE_REPORT)
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -format full_clock_expanded >> $::env(SLICE_REPORT)
