# ----------------------------------------------------------------------------
# crossing.tcl: nets across the slice row and their wide rule
# ----------------------------------------------------------------------------

# A net crosses when it has pins below low and above high (database units).
# Clock nets keep the tree's own rule.
proc crossing_nets {block low high} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set south 0
    set north 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$y < $low} {
        set south 1
      } elseif {$y > $high} {
        set north 1
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$y < $low} {
        set south 1
      } elseif {$y > $high} {
        set north 1
      }
    }
    if {$south && $north} {
      lappend nets $net
    }
  }
  return $nets
}

# M7 at 0.16 um, five times its minimum and the next width the layer
# allows, cuts the wire's resistance over the row to a fifth
proc assign_crossing_rule {nets} {
  set block [ord::get_db_block]
  set rule  [$block findNonDefaultRule crossing]
  if {$rule eq "NULL"} {
    create_ndr -name crossing -width {M7 0.16} -spacing {M7 0.072}
    set rule [$block findNonDefaultRule crossing]
  }
  set added {}
  foreach net $nets {
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      lappend added [$net getName]
    }
  }
  puts "crossing.tcl: [llength $nets] crossing nets, [llength $added] newly on the wide M7 rule"
  return $added
}
