# grk_tile, scan shift mode

create_clock -name clk_core -period 10000 [get_ports clk_core]

# Scan shift holds scan_en high, which selects scan_in at every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source constraints/grk_tile.sdc
