# ------------------------------------------------------------------
# tdq_slice.shift.sdc
# Slice constraints, scan shift mode
# ------------------------------------------------------------------

# Times in ps, capacitances in fF

# ------------------------------------------------------------------
# Core clock, shift rate
# ------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan enable is held high, so every scan flop shifts its chain and every
# clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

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
# strip gets 600 ps of each cycle for its wires to the shared logic.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset, slice number and scan
set_input_delay  {*}$outside -max 600 [get_ports {rst_n slice_id scan_in}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n slice_id scan_in}]
set_output_delay {*}$outside -max 600 [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]

# dispatch and exponent round trip
set_input_delay  {*}$outside -max 600 [get_ports {disp_* scale_*}]
set_input_delay  {*}$outside -min 0   [get_ports {disp_* scale_*}]
set_output_delay {*}$outside -max 600 [get_ports exp_*]
set_output_delay {*}$outside -min 0   [get_ports exp_*]

# store commands and egress
set_input_delay  {*}$outside -max 600 [get_ports {cmd* egr*_pop}]
set_input_delay  {*}$outside -min 0   [get_ports {cmd* egr*_pop}]
set_output_delay {*}$outside -max 600 [get_ports {commit hold egr*_push egr*_data egr*_entry}]
set_output_delay {*}$outside -min 0   [get_ports {commit hold egr*_push egr*_data egr*_entry}]

# combine
set_input_delay  {*}$outside -max 600 [get_ports {comb_valid comb_beat comb_last comb_data comb_scale comb_weight comb_pop}]
set_input_delay  {*}$outside -min 0   [get_ports {comb_valid comb_beat comb_last comb_data comb_scale comb_weight comb_pop}]
set_output_delay {*}$outside -max 600 [get_ports {comb_push comb_out_data}]
set_output_delay {*}$outside -min 0   [get_ports {comb_push comb_out_data}]
