# ----------------------------------------------------------------------------
# check_slice_flow.tcl: constraints, macros and supplies of a placed slice
# ----------------------------------------------------------------------------

# Usage: SLICE_IN=placed.odb SLICE_FLOW=flow/slice SLICE_SDC=flow/corr_slice.sdc
#        openroad -exit -no_init scripts/check_slice_flow.tcl

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

source $::env(SLICE_FLOW)/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints read cleanly
# ----------------------------------------------------------------------------

# Every warning while the SDC is read counts, since OpenSTA only warns when
# a name matches nothing (STA-0366 and its kin), and any error stops it.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_unchecked $id $message
}
set sta_continue_on_error 0
if {[catch {read_sdc $::env(SLICE_SDC)} message]} {
  fail "constraints: reading $::env(SLICE_SDC) stopped: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
foreach warning $sdc_warnings {
  fail "constraints: $warning"
}

# ----------------------------------------------------------------------------
# Every endpoint constrained
# ----------------------------------------------------------------------------

# check_setup covers unconstrained endpoints, unclocked registers, ports
# without delays, combinational loops and generated clocks.
estimate_parasitics -placement
if {![check_setup -verbose]} {
  fail "timing: check_setup reports the items above"
}

# ----------------------------------------------------------------------------
# Macros legal
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "macros: none found"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macros: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macros: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros: $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      fail "macros: row [$row getName] runs under $name"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies connected
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "supply: [expr {$unconnected - 10}] more supply pins unconnected"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "supply: no net $net_name"
    continue
  }
  if {![llength [$net getBTerms]]} {
    fail "supply: $net_name has no block pin"
  }
  if {[catch {check_power_grid -net $net_name} result] || !$result} {
    fail "supply: check_power_grid -net $net_name fails"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_slice_flow: FAIL ([llength $failures] problems) in $::env(SLICE_IN)"
  exit 1
}
puts "check_slice_flow: PASS $::env(SLICE_IN)"
