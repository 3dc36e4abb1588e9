# ----------------------------------------------------------------------------
# hold_classes.tcl: hold buffers counted by the endpoint they protect
# ----------------------------------------------------------------------------

read_db $::env(HOLD_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The resizer names each hold buffer hold<number>
proc is_hold {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Clock-gate leaf of a flop
# ----------------------------------------------------------------------------

# The clock pin's net is climbed through buffers and inverters to the
# nearest clock gate, whose name is the leaf, or to a clock port, which
# makes the leaf that port's free clock.
proc net_leaf {net} {
  global leaf_of_net
  set key [$net getName]
  if {[info exists leaf_of_net($key)]} {
    return $leaf_of_net($key)
  }
  set leaf ""
  foreach bterm [$net getBTerms] {
    set leaf "free [$bterm getName]"
  }
  if {$leaf eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set leaf "undriven"
    } else {
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set leaf [$inst getName]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set input [$inst findITerm A]
        set leaf  [expr {[$input getNet] eq "NULL" ? "undriven" : [net_leaf [$input getNet]]}]
      } else {
        set leaf "$master output"
      }
    }
  }
  set leaf_of_net($key) $leaf
  return $leaf
}

proc flop_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return "undriven"
  }
  return [net_leaf $net]
}

# ----------------------------------------------------------------------------
# Sources and endpoints
# ----------------------------------------------------------------------------

# Source of a net behind any buffers: a port, a macro pin, a flop output or
# another cell's output, as {kind object}
proc source_of {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "NULL"} {
      return {none {}}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      return [list macro $driver]
    }
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    return [list cell $driver]
  }
  return {none {}}
}

# Endpoints of a hold buffer: every pin or port reached from its output
# through other buffers
proc endpoints_of {inst} {
  set found   {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# Class of a scan link from its source to a scan flop
proc scan_class {source flop} {
  lassign $source kind object
  switch $kind {
    port  { return "scan, from a scan_in port" }
    macro { return "scan, from a slice pin" }
    cell  { return "scan, from other logic" }
    none  { return "scan, undriven" }
  }
  set from [flop_leaf $object]
  set to   [flop_leaf $flop]
  set from_free [string match "free *" $from]
  set to_free   [string match "free *" $to]
  if {$from eq $to} {
    return [expr {$to_free ? "scan, both on the free clock" : "scan, same clock gate"}]
  }
  if {$from_free && $to_free} {
    return "scan, free clocks of two ports"
  }
  if {$from_free || $to_free} {
    return "scan, gated and free"
  }
  return "scan, different clock gates"
}

proc endpoint_class {endpoint source} {
  lassign $endpoint kind object
  if {$kind eq "port"} {
    return "output ports"
  }
  set inst   [$object getInst]
  set master [$inst getMaster]
  set pin    [[$object getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "corr_slice" ? "slice inputs" : "SRAM inputs"}]
  }
  if {[is_scan_flop $inst]} {
    switch $pin {
      SI { return [scan_class $source $inst] }
      SE { return "scan enable" }
      D {
        switch [lindex $source 0] {
          port  { return "functional, from an input port" }
          macro { return "functional, from a macro output" }
          default { return "functional, D pins" }
        }
      }
    }
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {$pin eq "SE" ? "clock gate test enables" : "functional, clock gate enables"}]
  }
  if {![$master isSequential]} {
    return "functional, logic inputs"
  }
  return "other ([$master getName] $pin)"
}

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------

# A hold buffer is counted once, under the class that all its endpoints
# share, or under a mixed class that names them all. Every buffer of a
# chain of hold buffers counts, so the count is the cells a class costs.
set classes  {}
set examples {}
set total    0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set source [source_of [[$inst findITerm A] getNet]]
  set found  {}
  foreach endpoint [endpoints_of $inst] {
    set class [endpoint_class $endpoint $source]
    if {$class ni $found} {
      lappend found $class
    }
  }
  if {[llength $found] == 0} {
    set class "no endpoint"
  } elseif {[llength $found] == 1} {
    set class [lindex $found 0]
  } else {
    set class "mixed ([join [lsort $found] {; }])"
  }
  dict incr classes $class
  if {![dict exists $examples $class] || [llength [dict get $examples $class]] < 2} {
    dict lappend examples $class [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Scan links by class and side
# ----------------------------------------------------------------------------

# With slices in the block, a link whose two ends lie on opposite sides of
# the slice row crosses it. Port ends count at the port.
set row_low  ""
set row_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_slice"} {
    set box [$inst getBBox]
    set row_low  [expr {$row_low  eq "" ? [$box yMin] : min($row_low,  [$box yMin])}]
    set row_high [expr {$row_high eq "" ? [$box yMax] : max($row_high, [$box yMax])}]
  }
}

proc side {y} {
  global row_low row_high dbu
  if {$row_low eq ""} {
    return ""
  }
  set y [expr {$y * $dbu}]
  return [expr {$y < $row_low ? "south" : ($y > $row_high ? "north" : "row")}]
}

proc end_of {kind object} {
  global dbu
  switch $kind {
    port {
      lassign [$object getFirstPinLocation] found x y
      set name [$object getName]
    }
    flop {
      lassign [[$object findITerm QN] getAvgXY] found x y
      set name [$object getName]
    }
    macro {
      lassign [$object getAvgXY] found x y
      set name "[[$object getInst] getName]/[[$object getMTerm] getName]"
    }
    default {
      lassign [$object getAvgXY] found x y
      set name "[[$object getInst] getName]/[[$object getMTerm] getName]"
    }
  }
  return [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set links    {}
set crossing {}
proc count_link {source target_end class} {
  global links crossing
  dict incr links $class
  lassign $source kind object
  if {$kind eq "none"} {
    return
  }
  set from [end_of $kind $object]
  set from_side [side [lindex $from 2]]
  set to_side   [side [lindex $target_end 2]]
  if {$from_side ne "" && $from_side ne $to_side} {
    lappend crossing [list $from $target_end]
  }
}

foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set source [source_of [[$inst findITerm SI] getNet]]
  lassign [[$inst findITerm SI] getAvgXY] found x y
  set target [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  count_link $source $target [scan_class $source $inst]
}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set source [source_of [$bterm getNet]]
  if {[lindex $source 0] eq "cell"} {
    continue
  }
  count_link $source [end_of port $bterm] "scan, to a scan_out port"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "hold_classes: %s, %d hold buffers" $::env(HOLD_IN) $total]
if {$total == 0} {
  puts "hold_classes: no cell is named hold<number>, so no hold buffer is classed"
}
set names [lsort -unique [concat [dict keys $classes] [dict keys $links]]]
set width [tcl::mathfunc::max 5 {*}[lmap class $names {string length $class}]]
puts [format "%-*s %9s %11s   %s" $width Class Buffers "Scan links" Examples]
foreach class $names {
  set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  set link  [expr {[dict exists $links $class] ? [dict get $links $class] : "-"}]
  set shown [expr {[dict exists $examples $class] ? [join [dict get $examples $class] " "] : ""}]
  puts [format "%-*s %9d %11s   %s" $width $class $count $link $shown]
}

if {$row_low ne ""} {
  puts [format "hold_classes: %d scan links cross the slice row (y %.1f to %.1f um)" \
    [llength $crossing] [expr {double($row_low) / $dbu}] [expr {double($row_high) / $dbu}]]
  foreach link $crossing {
    lassign $link from to
    puts [format "  %s (%.1f, %.1f) -> %s (%.1f, %.1f)" {*}$from {*}$to]
  }
}
