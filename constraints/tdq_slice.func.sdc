# ------------------------------------------------------------------
# tdq_slice.func.sdc
# Slice constraints, functional mode
# ------------------------------------------------------------------

# Times in ps, capacitances in fF

# ------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------

# The grade's periods and port budgets, in ps, come from the sign-off
# configuration's mode variables, and in the layout flow from the grade
# that it closes at (flow/grades.mk). Reading stops where one is not
# given, so no grade falls back on another's figures.
foreach grade_var {CLK_PERIOD_PS SLICE_BUDGET_PS} {
  if {![info exists ::env($grade_var)]} {
    error "tdq_slice.func.sdc: the mode variable $grade_var is not given"
  }
}

# ------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------

create_clock -name clk -period $::env(CLK_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan enable is held low, so every scan flop takes its functional data
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x21}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x21}]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Every slice pin is registered inside next to the pin, so the top's
# strip gets a share of each cycle for its wires to the shared logic:
# 600 ps at 1.0 GHz, and at 1.1 GHz the share that the specification
# derives (SLICE_BUDGET_PS).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set strip   $::env(SLICE_BUDGET_PS)

# reset, slice number and scan
set_input_delay  {*}$outside -max $strip [get_ports {rst_n slice_id scan_in}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n slice_id scan_in}]
set_output_delay {*}$outside -max $strip [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]

# dispatch and exponent round trip
set_input_delay  {*}$outside -max $strip [get_ports {disp_* scale_*}]
set_input_delay  {*}$outside -min 0   [get_ports {disp_* scale_*}]
set_output_delay {*}$outside -max $strip [get_ports exp_*]
set_output_delay {*}$outside -min 0   [get_ports exp_*]

# store commands and egress
set_input_delay  {*}$outside -max $strip [get_ports {cmd* egr*_pop}]
set_input_delay  {*}$outside -min 0   [get_ports {cmd* egr*_pop}]
set_output_delay {*}$outside -max $strip [get_ports {commit hold egr*_push egr*_data egr*_entry}]
set_output_delay {*}$outside -min 0   [get_ports {commit hold egr*_push egr*_data egr*_entry}]

# combine
set_input_delay  {*}$outside -max $strip [get_ports {comb_valid comb_beat comb_last comb_data comb_scale comb_weight comb_pop}]
set_input_delay  {*}$outside -min 0   [get_ports {comb_valid comb_beat comb_last comb_data comb_scale comb_weight comb_pop}]
set_output_delay {*}$outside -max $strip [get_ports {comb_push comb_out_data}]
set_output_delay {*}$outside -min 0   [get_ports {comb_push comb_out_data}]
