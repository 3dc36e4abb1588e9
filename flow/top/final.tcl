# ----------------------------------------------------------------------------
# final.tcl: filler cells and the final database, DEF and netlist
# ----------------------------------------------------------------------------

read_db $::env(TOP_IN)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# Verilog readers reject a wire and a cell of one name
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "final.tcl: [llength $clashes] nets share a cell's name: [lrange $clashes 0 4]"
}

# ----------------------------------------------------------------------------
# Routing obstructions
# ----------------------------------------------------------------------------

# The obstructions that global_route.tcl put over the slice row's gaps
# steered the router only; they are no part of the layout or its abstract.
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "final.tcl: [llength $obstructions] routing obstructions removed"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers carry only the M1 rails, so they go in after routing, in every
# threshold voltage flavour so that each gap's implant matches. Decap cells
# are left out, since their M1 shapes can break spacing to routed wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

global_connect

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set base [file rootname $::env(TOP_OUT)]

write_db      $::env(TOP_OUT)
write_def     $base.def
write_verilog $base.v
