# ============================================================================
# ipr_func.sdc : functional mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 841.75 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

create_clock -name fab_clk -period 1666.7 [get_ports fab_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold  10 [get_clocks fab_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {rec_valid rec_data[*] rec_tag[*]}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fab_clk]

# Command port, west edge
set_input_delay  {*}$core_edge -max 300 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_edge -max 300 [get_ports cmd_ready]
set_output_delay {*}$core_edge -min 0   [get_ports cmd_ready]

# Residual port, west edge
set_input_delay  {*}$core_edge -max 300 [get_ports {res_valid res_data[*] res_sid[*] res_last}]
set_input_delay  {*}$core_edge -min 0   [get_ports {res_valid res_data[*] res_sid[*] res_last}]
set_output_delay {*}$core_edge -max 300 [get_ports res_ready]
set_output_delay {*}$core_edge -min 0   [get_ports res_ready]

# Reconstructed output port, east edge
set_output_delay {*}$core_edge -max 400 [get_ports {rec_valid rec_data[*] rec_tag[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {rec_valid rec_data[*] rec_tag[*]}]
set_input_delay  {*}$core_edge -max 400 [get_ports rec_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports rec_ready]

# Line swap in, north edge
set_input_delay  {*}$fabric_edge -max 750 [get_ports {swi_valid swi_data[*] swi_last}]
set_input_delay  {*}$fabric_edge -min 0   [get_ports {swi_valid swi_data[*] swi_last}]
set_output_delay {*}$fabric_edge -max 750 [get_ports swi_ready]
set_output_delay {*}$fabric_edge -min 0   [get_ports swi_ready]

# Line swap out, north edge
set_output_delay {*}$fabric_edge -max 750 [get_ports {swo_valid swo_data[*] swo_last swo_abort}]
set_output_delay {*}$fabric_edge -min 0   [get_ports {swo_valid swo_data[*] swo_last swo_abort}]
set_input_delay  {*}$fabric_edge -max 750 [get_ports swo_ready]
set_input_delay  {*}$fabric_edge -min 0   [get_ports swo_ready]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset pin drives only the asynchronous clear and set of the two
# flops of its own synchronizer, so the bound covers those pins alone. The
# ports see the reset through the second stage, on its own clock.
set_max_delay 840 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# core_clk and fab_clk are asynchronous. Every crossing ends in a two-flop
# synchronizer or reads a FIFO word that the Gray pointers hold stable, so
# each path is bounded to one core_clk period and has no hold check.
set_max_delay 840 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 840 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
