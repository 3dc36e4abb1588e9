# ----------------------------------------------------------------------------
# repair.tcl: port buffers, scan enable tree, electrical and timing repair
# ----------------------------------------------------------------------------

source flow/top/load.tcl

estimate_parasitics -placement

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches all 16,500 flops, every clock gate and the four slices, and
# is timed at 1 GHz because the flow leaves it free. repair_design alone
# strings eleven levels of small buffers along it (960 ps in the first run).
# Loads are split by repeated halving at the median into clusters of up to
# 24, each with its own buffer, and those buffers again in clusters of up to
# 8, up to the port's buffer.
proc halve {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [concat \
    [halve [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
    [halve [lrange $sorted $middle end] $limit]]
}

set block       [ord::get_db_block]
set port_net    [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "" || [llength [$port_net getITerms]] != 1} {
  error "repair.tcl: scan_en has no single port buffer"
}
set root_net [[$port_buffer findITerm Y] getNet]

set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
}
puts "repair.tcl: scan_en has [llength $loads] loads"

# Level  buffer               cluster size
set levels {
  0      BUFx6f_ASAP7_75t_R   24
  1      BUFx12f_ASAP7_75t_R  8
  2      BUFx12f_ASAP7_75t_R  8
  3      BUFx12f_ASAP7_75t_R  8
}

foreach {level master_name limit} $levels {
  if {[llength $loads] <= $limit && $level > 0} {
    break
  }
  set master [[ord::get_db] findMaster $master_name]
  set next   {}
  set index  0
  foreach group [halve $loads $limit] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]

    set name [format "scan_enable_tree_%d_%d" $level $index]
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $root_net

    lappend next [list [$inst findITerm A] $x $y]
    incr index
  }
  puts "repair.tcl: scan enable level $level has $index buffers"
  set loads $next
}
if {[llength $loads] > 8} {
  error "repair.tcl: scan enable tree still has [llength $loads] top buffers"
}

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Clocks are still ideal here. Setup is repaired against the slow corner and
# hold against the fast one; both are loaded, and each check takes its worst.
# Setup is repaired with scan_en and test_mode held at 0, as in sign-off's
# func mode: left free, they are timed at 1 GHz behind 500 ps of input delay,
# which no sign-off mode does, and their 16,500 endpoints would take every
# pass. Hold is repaired with both free again, so shift paths are mended too.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold  -hold_margin  10

global_connect

write_db $::env(TOP_OUT)
