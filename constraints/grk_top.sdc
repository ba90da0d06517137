# grk_top constraints shared by both modes, in ps and fF

# clk_core
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# pclk
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Design rules
set_max_fanout 24 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have only a typical view, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [get_ports {greek*}]
set_load 4 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival pclk]

# Tick interface
set_input_delay {*}$core_edge -max 400 [get_ports {tick_*}]
set_input_delay {*}$core_edge -min 0 [get_ports {tick_*}]

# Greek streams
set_output_delay {*}$core_edge -max 550 [get_ports {greek*}]
set_output_delay {*}$core_edge -min 0 [get_ports {greek*}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan and test controls, with chain 16 on pclk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_edge -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]

# The scan inputs' and outputs' budgets depend on the mode: see grk_top.func.sdc and
# grk_top.shift.sdc.

# Resets
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$apb_edge 0 [get_ports presetn]

# The reset pins' own constraints depend on the mode: see grk_top.func.sdc and
# grk_top.shift.sdc.

# Crossings between pclk and clk_core
# Every crossing goes through a two-flop synchroniser (requests, acknowledges, Gray
# counters) or carries a word that stays stable while its request is open.

# APB words and requests settle within one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Core acknowledges and Gray counts settle within one core period, which keeps the Gray bits' skew under one count
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# No hold check into clk_core, since pclk is unrelated
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# No hold check into pclk, since clk_core is unrelated
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
