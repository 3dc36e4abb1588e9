# ----------------------------------------------------------------------------
# repair.tcl: port buffers, electrical and timing repair at placement
# ----------------------------------------------------------------------------

source   $::env(SLICE_FLOW)/load.tcl
read_sdc $::env(SLICE_SDC)

set_routing_layers -signal M2-M5 -clock M4-M5
estimate_parasitics -placement

# Every port gets its own buffer, so the top sees one known load or driver
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 0
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches the SE pin of every flop and clock gate, spread over the
# whole slice. Clusters found by repeated halving at the median get one
# buffer each, first of up to 16 loads, then of up to 6 buffers, up to the
# port's buffer. repair_design alone chains buffers along the net, which
# cost 60 to 300 ps of setup in the first runs.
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

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set root_net    [[$port_buffer findITerm Y] getNet]

set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
}

set level 0
set limit 16
while {[llength $loads] > $limit} {
  set next  {}
  set index 0
  foreach group [halve $loads $limit] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]

    set name [format "scan_enable_tree_%d_%d" $level $index]
    set inst [odb::dbInst_create $block $buffer $name]
    set net  [odb::dbNet_create $block $name]
    $inst setLocation [expr {$x - [$buffer getWidth] / 2}] [expr {$y - [$buffer getHeight] / 2}]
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
  set limit 6
  incr level
}

repair_design

# Clocks are still ideal here. Setup is repaired against the slow corner and
# hold against the fast one; both are loaded, and each check takes its worst.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold  -hold_margin  10

global_connect

write_db $::env(SLICE_OUT)
