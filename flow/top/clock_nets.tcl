# ----------------------------------------------------------------------------
# clock_nets.tcl: a clock net replaced by a new one
# ----------------------------------------------------------------------------

# Sourced by leaves.tcl and by eco.tcl before pockets.tcl.
# A net replaced by a new one with the same pins, so that the extracted
# parasitics, read again over the global route's estimate, do not match its
# changed pins or wires. The resizer stopped on EST-0104 where nets were
# changed after that reading, and the timer failed on STA-0341 where they
# were renamed (top-route-7, section 5).
proc replace_net {block net} {
  set name [$net getName]
  if {[llength [$net getBTerms]] > 0} {
    error "clock_nets.tcl: clock net $name reaches a port"
  }
  set new [odb::dbNet_create $block ${name}_eco]
  $new setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $new
  }
  odb::dbNet_destroy $net
  return $new
}

