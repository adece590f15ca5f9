# ------------------------------------------------------------------
# sumbing_tdq.shift.sdc
# Top-level constraints, scan shift mode
# ------------------------------------------------------------------

# Times in ps, capacitances in fF

# ------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------

# The grade's periods and port budgets, in ps, come from the sign-off
# configuration's mode variables, and in the layout flow from the grade
# that it closes at (flow/grades.mk). Reading stops where one is not
# given, so no grade falls back on another's figures.
foreach grade_var {CLK_PERIOD_PS NOC_BUDGET_PS ROUTE_BUDGET_PS AHB_BUDGET_PS SCAN_BUDGET_PS} {
  if {![info exists ::env($grade_var)]} {
    error "sumbing_tdq.shift.sdc: the mode variable $grade_var is not given"
  }
}

# ------------------------------------------------------------------
# Clocks, shift rate
# ------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  75 [get_clocks hclk]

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

set_load 5  [get_ports {disp_ready egr*_req_ready egr0_valid egr1_valid egr*_data egr*_scale egr*_tag egr*_last}]
set_load 5  [get_ports {comb_in_ready comb_out_valid comb_out_data comb_out_last}]
set_load 10 [get_ports {route_ready desc_valid desc_token desc_rank desc_slot desc_base desc_count desc_tag desc_experts desc_weight desc_last}]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata scan_out}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set noc    $::env(NOC_BUDGET_PS)
set route  $::env(ROUTE_BUDGET_PS)
set ahb    $::env(AHB_BUDGET_PS)
set scan   $::env(SCAN_BUDGET_PS)

# dispatch
set_input_delay  {*}$core -max $noc [get_ports {disp_valid disp_data disp_last}]
set_input_delay  {*}$core -min 0   [get_ports {disp_valid disp_data disp_last}]
set_output_delay {*}$core -max $noc [get_ports disp_ready]
set_output_delay {*}$core -min 0   [get_ports disp_ready]

# routing
set_input_delay  {*}$core -max $route [get_ports {route_valid route_expert route_weight route_token route_first}]
set_input_delay  {*}$core -min 0   [get_ports {route_valid route_expert route_weight route_token route_first}]
set_output_delay {*}$core -max $route [get_ports route_ready]
set_output_delay {*}$core -min 0   [get_ports route_ready]

# descriptors
set_input_delay  {*}$core -max $route [get_ports desc_ready]
set_input_delay  {*}$core -min 0   [get_ports desc_ready]
set_output_delay {*}$core -max $route [get_ports {desc_valid desc_token desc_rank desc_slot desc_base desc_count desc_tag desc_experts desc_weight desc_last}]
set_output_delay {*}$core -min 0   [get_ports {desc_valid desc_token desc_rank desc_slot desc_base desc_count desc_tag desc_experts desc_weight desc_last}]

# egress requests and data, both ports
set_input_delay  {*}$core -max $noc [get_ports {egr*_req_valid egr*_req_slot egr*_req_count egr*_req_release egr0_ready egr1_ready}]
set_input_delay  {*}$core -min 0   [get_ports {egr*_req_valid egr*_req_slot egr*_req_count egr*_req_release egr0_ready egr1_ready}]
set_output_delay {*}$core -max $noc [get_ports {egr*_req_ready egr0_valid egr1_valid egr*_data egr*_scale egr*_tag egr*_last}]
set_output_delay {*}$core -min 0   [get_ports {egr*_req_ready egr0_valid egr1_valid egr*_data egr*_scale egr*_tag egr*_last}]

# combine
set_input_delay  {*}$core -max $noc [get_ports {comb_in_valid comb_in_data comb_in_scale comb_in_weight comb_in_last comb_out_ready}]
set_input_delay  {*}$core -min 0   [get_ports {comb_in_valid comb_in_data comb_in_scale comb_in_weight comb_in_last comb_out_ready}]
set_output_delay {*}$core -max $noc [get_ports {comb_in_ready comb_out_valid comb_out_data comb_out_last}]
set_output_delay {*}$core -min 0   [get_ports {comb_in_ready comb_out_valid comb_out_data comb_out_last}]

# AHB-Lite and its reset, which the fabric releases on hclk
set_input_delay  {*}$fabric -max $ahb [get_ports {hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set_input_delay  {*}$fabric -min 0    [get_ports {hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set_output_delay {*}$fabric -max $ahb [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]

# scan, chains 0 to 3 on clk and chain 4 on hclk
set_input_delay  {*}$core   -max $scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$core   -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core   -max $scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core   -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$fabric -max $scan [get_ports {scan_in[4]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[4]}]
set_output_delay {*}$fabric -max $scan [get_ports {scan_out[4]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[4]}]

# ------------------------------------------------------------------
# Asynchronous reset and clock crossings
# ------------------------------------------------------------------

# rst_n is asynchronous and enters a two-flop synchronizer, so its path is
# bounded to one core period and has no hold check. Its input delay is zero
# against the ideal clock, because the bound ignores clock latency and a
# delay taken from a register's clock arrival would count that latency twice.
set_input_delay  -clock clk -max 0 [get_ports rst_n]
set_input_delay  -clock clk -min 0 [get_ports rst_n]
set_max_delay $::env(CLK_PERIOD_PS) -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hclk and clk meet only in the request and acknowledge handshakes, whose
# data is held until the far side has synchronized the request. Each
# crossing keeps the functional bound of one core period and has no hold check.
set_max_delay $::env(CLK_PERIOD_PS) -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $::env(CLK_PERIOD_PS) -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
