# ----------------------------------------------------------------------------
# flat_reference.tcl: top port reference with the slices as macros
# ----------------------------------------------------------------------------

set corner       $::env(FLAT_CORNER)
set session_mode $::env(FLAT_MODE)
set out_dir      $::env(FLAT_OUT)
set slices       {u_slice0 u_slice1 u_slice2 u_slice3}

if {$corner ni {slow fast}} {
  error "flat_reference.tcl: unknown corner $corner"
}
if {$session_mode ni {func shift}} {
  error "flat_reference.tcl: unknown mode $session_mode"
}

file mkdir $out_dir
set session ${corner}_${session_mode}_top

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]

set libraries {}
foreach vt {L R SL} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram7_64x256.lib

set top_odb       $::env(FLAT_TOP_ODB)
set top_spef      $::env(FLAT_TOP_SPEF)
set slice_liberty $::env(FLAT_SLICE_LIBERTY)
set sdc           $::env(FLAT_SDC)
lappend libraries $slice_liberty

set missing {}
foreach file [concat $libraries [list $top_odb $top_spef $sdc]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "flat_reference.tcl: missing input [join $missing {, }]"
}

# Corner by file name, as in the flat sessions
foreach file [list $top_spef $slice_liberty] {
  if {![regexp {_(slow|typical|fast)\.(spef|lib)$} $file -> named] || $named ne $corner} {
    error "flat_reference.tcl: $file is not the $corner corner's view"
  }
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------

suppress_message STA 1212

foreach library $libraries {
  read_liberty $library
}
read_db $top_odb
read_spef $top_spef

set block [ord::get_db_block]
foreach slice $slices {
  set instance [$block findInst $slice]
  if {$instance eq "NULL" || [[$instance getMaster] getName] ne "corr_slice" || ![[$instance getMaster] isBlock]} {
    error "flat_reference.tcl: $slice is not a corr_slice macro of $top_odb"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The slices and SRAMs are block masters here, so the SDC's helper leaves
# them out of the mean clock arrival, as in sign-off's top run
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $session_mode
read_sdc $sdc

# ----------------------------------------------------------------------------
# Result for flat_timing.py
# ----------------------------------------------------------------------------

set result [open $out_dir/$session.result w]

foreach key [lsort [array names ::clock_arrival::chosen]] {
  if {![regexp {^([^,]+),(.+)$} $key -> clock label]} {
    error "flat_reference.tcl: unreadable reference key $key"
  }
  set pin [set ::clock_arrival::chosen($key)]
  lassign [::clock_arrival::measure $clock] name pins means
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict size $means] != 1 || ![dict exists $rising $clock]} {
    error "flat_reference.tcl: no single-corner arrival for $clock at $label"
  }
  set mean    [expr {[lindex [dict values $means] 0] * 1e12}]
  set latency [expr {[lindex [dict values [dict get $rising $clock]] 0] * 1e12}]
  puts $result [join [list reference $clock $label [format %.3f $latency] [format %.3f $mean] [dict size $pins]] \t]
}

foreach slice $slices {
  puts $result [join [list placement $slice [[$block findInst $slice] getOrient]] \t]
}

puts $result [join [list verdict PASS] \t]
close $result
puts "flat_reference.tcl: session $session pass"
