# ----------------------------------------------------------------------------
# corr_slice.sdc: corr_slice constraints in ps and fF
# ----------------------------------------------------------------------------

# Sign-off names the mode. The flow leaves it unset, so it gets the func
# clocks with scan_en and test_mode free, and the gated registers are timed.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "corr_slice.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Functional mode: flops load D and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: SRAM chip enables follow the logic
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every clock gate passes clk and every flop takes SI
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: SRAM chip enables held low
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it gets a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

if {$mode eq "shift"} {
  set input_budget  4000
  set output_budget 4000
} else {
  set input_budget  550
  set output_budget 700
}

# Minimum budgets from flat timing at FF (Shannon-CORR Specification,
# section 5). The worst hold into a slice came at a pin where the top
# delivered its input 15.3 ps before the slice's mean clock arrival and the
# slice accepted nothing earlier than 9.2 ps before it, so inputs are held
# from 20 ps before. A budget of -35 ps, which would hold the top's earliest
# input at any pin (30.4 ps), took 1,700 more hold buffers at placement and
# the slice's global route overflowed (885). Outputs are sampled no earlier
# than 28.5 ps before the mean, and the slice holds them up to 54.1 ps.
# The same minimum budgets hold in every mode, since they follow the clock,
# not the period.
set input_min_budget  -20
set output_min_budget -40

set_input_delay  {*}$outside -max $input_budget      $inputs
set_input_delay  {*}$outside -min $input_min_budget  $inputs
set_output_delay {*}$outside -max $output_budget     $outputs
set_output_delay {*}$outside -min $output_min_budget $outputs
