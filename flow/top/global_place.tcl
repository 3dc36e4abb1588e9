# ----------------------------------------------------------------------------
# global_place.tcl: timing-driven global placement
# ----------------------------------------------------------------------------

source flow/top/load.tcl
source flow/top/edges.tcl

# Timing-driven placement would buffer scan_en, which reaches every flop, as
# one long chain. Repair builds its tree instead.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 1

global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.60

$scan_enable setDoNotTouch 0

write_db $::env(TOP_OUT)
