# ----------------------------------------------------------------------------
# scan.tcl: swap every flop for its scan twin
# ----------------------------------------------------------------------------

read_db $::env(SLICE_IN)

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# DFFHQN to SDFH of the same drive and threshold voltage
# ----------------------------------------------------------------------------

# SDFH has no Q, only QN like DFFHQN, so D, CLK and QN move across as they
# are. SE joins scan_en now and SI is stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan.tcl: no scan twin for $master_name"
  }

  set name  [$inst getName]
  set nets  {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# ----------------------------------------------------------------------------
# Leftover storage
# ----------------------------------------------------------------------------

# Any other flop or latch would escape the chains
set leftover {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend leftover "[$inst getName] ($master_name)"
  }
}
if {[llength $leftover]} {
  error "scan.tcl: [llength $leftover] storage cells have no scan twin: [lrange $leftover 0 9]"
}

puts "scan.tcl: $swapped flops swapped to SDFH"

write_db $::env(SLICE_OUT)
