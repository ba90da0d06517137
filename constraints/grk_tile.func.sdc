# grk_tile, functional mode

create_clock -name clk_core -period 1000 [get_ports clk_core]

# Scan shift is off in functional mode, so the scan muxes and clock gate test pins pass functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/grk_tile.sdc
