# ----------------------------------------------------------------------------
# crossing.tcl: nets across the slice row and their drivers
# ----------------------------------------------------------------------------

# A net crosses when it has pins below low and above high (database units).
# Clock nets are the tree's own.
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

# Worst slew at a net's loads, in the session's time unit
proc load_slew {net} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin  [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst     $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# A crossing net whose far end is over the budget gets the strongest cell of
# its driver's kind and threshold voltage: far-end slew over the row follows
# the driver's strength, and a wider wire adds more capacitance than it
# takes off resistance for any driver weaker than a BUFx12f.
proc strengthen_drivers {nets budget} {
  set swapped 0
  foreach net $nets {
    if {[lindex [load_slew $net] 0] <= $budget} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^SDFHx\d(_ASAP7_75t_\w+)$} $name -> flavour]} {
      set stronger SDFHx4$flavour
    } elseif {[regexp {^BUFx\d+f?(_ASAP7_75t_\w+)$} $name -> flavour]} {
      set stronger BUFx12f$flavour
    } else {
      puts "crossing.tcl: [$net getName] over budget, driven by a $name"
      continue
    }
    if {$stronger ne $name} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      incr swapped
    }
  }
  puts "crossing.tcl: $swapped crossing drivers made stronger"
  return $swapped
}
