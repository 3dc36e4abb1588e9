# ----------------------------------------------------------------------------
# pins.tcl: stream pins on the south edge, control on the west
# ----------------------------------------------------------------------------

read_db $::env(TOP_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# South, west to east: each stream's data LSB first, then valid and ready
set south {}
foreach stream {tgt ref cost} {
  lappend south {*}[bus ${stream}_data 256] ${stream}_valid ${stream}_ready
}

# West, south to north: clocks and resets, AXI4-Lite by channel, then scan
set west [concat \
  {clk rst_n axi_clk axi_rst_n} \
  {s_axi_awvalid s_axi_awready} [bus s_axi_awaddr 12] \
  {s_axi_wvalid s_axi_wready} [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
  {s_axi_bvalid s_axi_bready} [bus s_axi_bresp 2] \
  {s_axi_arvalid s_axi_arready} [bus s_axi_araddr 12] \
  {s_axi_rvalid s_axi_rready} [bus s_axi_rdata 32] [bus s_axi_rresp 2] \
  {scan_en test_mode} [bus scan_in 12] [bus scan_out 12]]

# Every port has exactly one place
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set planned [concat $south $west]
foreach name $planned {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins.tcl: planned pin $name is not a port"
  }
}
foreach name $ports {
  if {$name ni $planned} {
    error "pins.tcl: port $name has no edge"
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Neighbouring pins alternate between two layers, so each layer's pins are
# two steps apart. Every pin is snapped to its own layer's track.
# Layer  track offset  pitch  pin size
set layers {
  M4     0.012         0.048  {0.192 0.024}
  M5     0.012         0.048  {0.024 0.192}
  M6     0.016         0.064  {0.256 0.032}
  M7     0.016         0.064  {0.032 0.256}
}

proc place_edge {names layer_pair start step edge} {
  global layers
  set index 0
  foreach name $names {
    set layer [lindex $layer_pair [expr {$index % 2}]]
    set row   [lsearch -exact $layers $layer]
    lassign [lrange $layers [expr {$row + 1}] [expr {$row + 3}]] offset pitch size

    set position [expr {$start + $index * $step}]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    if {$edge eq "south"} {
      set location [list $position 0]
    } else {
      set location [list 0 $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# South: 774 pins spread over the core's width
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set south_step [expr {($core_east - $core_west) / [llength $south]}]
place_edge $south {M5 M7} [expr {$core_west + $south_step / 2}] $south_step south

# West: one pin every 0.192 um, the first common multiple of the M4 and M6
# pitches' halves, from the core's south edge up along the south band
set west_step  0.192
set core_south [expr {double([$core yMin]) / $dbu}]
place_edge $west {M4 M6} [expr {$core_south + 1.0}] $west_step west

puts [format "pins.tcl: %d south pins every %.3f um, %d west pins every %.3f um up to y = %.3f um" \
  [llength $south] $south_step [llength $west] $west_step \
  [expr {$core_south + 1.0 + ([llength $west] - 1) * $west_step}]]

write_db $::env(TOP_OUT)
