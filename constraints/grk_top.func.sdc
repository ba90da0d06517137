# grk_top, functional mode

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift is off in functional mode, so the scan muxes and clock gate test pins pass functional data
set_case_analysis 0 [get_ports scan_en]

# Test mode is off in functional mode, so the resets go through their synchronisers
set_case_analysis 0 [get_ports test_mode]

source constraints/grk_top.sdc
