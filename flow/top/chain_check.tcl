# ----------------------------------------------------------------------------
# chain_check.tcl: stitched top chains walked from port to port
# ----------------------------------------------------------------------------

# Sourced by stitch.tcl. Every scan flop of the top lies on exactly one of
# chains 0 to 7, or is an end register of chains 8 to 11 with SI on its D
# net.
set block [ord::get_db_block]

set end_names {}
for {set slice 0} {$slice < 4} {incr slice} {
  foreach register {scan_in_q scan_out_q} {
    lappend end_names "$register\\\[$slice\\\]\$_DFF_P_"
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] free
  }
}

# ----------------------------------------------------------------------------
# End registers
# ----------------------------------------------------------------------------

set problems {}
foreach name $end_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $scan_flops $name]} {
    lappend problems "no scan flop $name"
    continue
  }
  set data [[$inst findITerm D] getNet]
  set scan [[$inst findITerm SI] getNet]
  if {$data eq "NULL" || $scan ne $data} {
    lappend problems "$name has SI on [expr {$scan eq "NULL" ? "no net" : [$scan getName]}], not on its D net"
  }
  dict set scan_flops $name end
}

# ----------------------------------------------------------------------------
# Chains 0 to 7
# ----------------------------------------------------------------------------

for {set chain 0} {$chain < 8} {incr chain} {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended  0
  while {1} {
    if {$net eq "NULL"} {
      lappend problems "chain $chain is open after $length flops"
      break
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    set ends [lmap bterm [$net getBTerms] {$bterm getName}]
    if {"scan_out\[$chain\]" in $ends && [llength $next] == 0} {
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      lappend problems "chain $chain: net [$net getName] reaches [llength $next] SI pins after $length flops"
      break
    }

    set inst [lindex $next 0]
    set name [$inst getName]
    set seen [dict get $scan_flops $name]
    if {$seen eq "end"} {
      lappend problems "chain $chain holds the end register $name"
      break
    }
    if {$seen ne "free"} {
      lappend problems "chain $chain reaches $name, which is already on chain $seen"
      break
    }
    dict set scan_flops $name $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$ended} {
    puts "chain_check.tcl: chain $chain walked over $length scan flops to scan_out\[$chain\]"
  } else {
    puts "chain_check.tcl: chain $chain stopped after $length scan flops"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set left 0
dict for {name seen} $scan_flops {
  if {$seen eq "free"} {
    incr left
  }
}
if {$left} {
  lappend problems "$left scan flops are on no chain"
}

foreach problem $problems {
  puts "chain_check.tcl: $problem"
}
if {[llength $problems]} {
  error "chain_check.tcl: [llength $problems] faults in the top's chains"
}
puts "chain_check.tcl: chains 0 to 7 hold every scan flop of the top but the\
  [llength $end_names] end registers, each with SI on its D net"
