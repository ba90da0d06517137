# grk_tile constraints shared by both modes, in ps and fF

# clk_core
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk_core]

# Design rules
set_max_fanout 24 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
set data_inputs [get_ports {rst_n rec_* spot_* scan_en scan_in*}]
set data_outputs [get_ports {res_* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $data_inputs
set_load 4 $data_outputs

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# Record interface
set_input_delay {*}$core_edge -max 450 [get_ports {rec_*}]
set_input_delay {*}$core_edge -min 0 [get_ports {rec_*}]

# Spot interface
set_input_delay {*}$core_edge -max 300 [get_ports {spot_*}]
set_input_delay {*}$core_edge -min 0 [get_ports {spot_*}]

# Result interface
set_output_delay {*}$core_edge -max 400 [get_ports {res_*}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_*}]

# Reset and scan
set_input_delay {*}$core_edge -max 450 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$core_edge -max 400 [get_ports {scan_out*}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out*}]
