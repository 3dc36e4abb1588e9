# ----------------------------------------------------------------------------
# shannon_corr.sdc: shannon_corr constraints in ps and fF
# ----------------------------------------------------------------------------

# Sign-off names the mode. The flow leaves it unset, so it gets the func
# clocks with scan_en and test_mode free, and the gated registers are timed.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "shannon_corr.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks clk and axi_clk
# ----------------------------------------------------------------------------

# axi_clk rises with every other clk edge from the same source, so the two
# clocks are synchronous and need no group or false path.
if {$mode eq "shift"} {
  create_clock -name clk     -period 10000 [get_ports clk]
  create_clock -name axi_clk -period 10000 [get_ports axi_clk]
} else {
  create_clock -name clk     -period 1000                  [get_ports clk]
  create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]
}

set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk axi_clk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Functional mode: flops load D and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: SRAM chip enables follow the logic
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every clock gate passes its clock and every flop takes SI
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
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Interface        clock         max in  max out  inputs                                        outputs
set budgets {
  target           clk           450     450      {tgt_valid tgt_data*}                         {tgt_ready}
  reference        clk           400     400      {ref_valid ref_data*}                         {ref_ready}
  cost             clk           500     500      {cost_ready}                                  {cost_valid cost_data*}
  axi              axi_clk       900     900      {s_axi_*}                                     {s_axi_*}
  core_control     clk           500     500      {rst_n scan_in* scan_en test_mode}            {scan_out*}
  axi_control      axi_clk       500     500      {axi_rst_n}                                   {}
}

foreach {interface clock max_in max_out in_names out_names} $budgets {
  if {$clock eq "clk"} {
    set outside $clk_outside
  } else {
    set outside $axi_outside
  }
  if {$mode eq "shift"} {
    set max_in  4000
    set max_out 4000
  }

  if {$in_names ne ""} {
    set inputs [get_ports $in_names -filter "direction == input"]
    set_input_delay  {*}$outside -max $max_in  $inputs
    set_input_delay  {*}$outside -min 0        $inputs
  }
  if {$out_names ne ""} {
    set outputs [get_ports $out_names -filter "direction == output"]
    set_output_delay {*}$outside -max $max_out $outputs
    set_output_delay {*}$outside -min 0        $outputs
  }
}

# ----------------------------------------------------------------------------
# Test controls in the flow
# ----------------------------------------------------------------------------

# scan_en and test_mode are held by case analysis in func and switch only in
# shift, where sign-off times them against the 10 ns shift clock. The flow
# leaves them free so that gated registers are timed and hold-repaired, and
# gives their setup the ten clk cycles of the shift period instead of one.
# Hold stays at the launch edge.
# Both counts are in capture cycles, so axi_clk takes half as many.
if {$mode eq "flow"} {
  set test_ports [get_ports {scan_en test_mode}]
  set_multicycle_path 10 -setup -end -from $test_ports -to [get_clocks clk]
  set_multicycle_path 9  -hold  -end -from $test_ports -to [get_clocks clk]
  set_multicycle_path 5  -setup -end -from $test_ports -to [get_clocks axi_clk]
  set_multicycle_path 4  -hold  -end -from $test_ports -to [get_clocks axi_clk]
}
