# ----------------------------------------------------------------------------
# final.tcl: filler cells and the final database, DEF and netlist
# ----------------------------------------------------------------------------

read_db $::env(SLICE_IN)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# The scan enable tree names each buffer and the net it drives alike, and
# Verilog readers reject a wire and a cell of one name, so such nets take a
# suffix. Only names change, never a connection.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final.tcl: $renamed nets renamed apart from their drivers"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row is filled for the layout checks. Fillers carry only the M1
# rails, so they go in after routing; decap cells are left out, since their
# M1 shapes can break spacing to wires that are already routed. The placer
# matches each gap's threshold voltage implant, so every flavour is offered.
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

set base [file rootname $::env(SLICE_OUT)]

write_db      $::env(SLICE_OUT)
write_def     $base.def
write_verilog $base.v
