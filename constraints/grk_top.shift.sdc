# grk_top, scan shift mode

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift holds scan_en high, which selects scan_in at every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Test mode bypasses the reset synchronisers, so the tester drives both resets straight from the pins
set_case_analysis 1 [get_ports test_mode]

source constraints/grk_top.sdc

# Resets
# The synchronisers are bypassed, so each reset pin drives its registers' reset logic and
# the synchronisers' asynchronous resets directly, and is timed as a clocked input. The
# tester changes both resets 200 ps after the shift clocks' mean arrival, which keeps the
# core reset's path into the pclk registers within the one-period bound between the two
# clocks and meets the synchronisers' removal checks.
set_input_delay {*}$core_edge -max 200 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 200 [get_ports rst_core_n]
set_input_delay {*}$apb_edge -max 200 [get_ports presetn]
set_input_delay {*}$apb_edge -min 200 [get_ports presetn]

# Scan inputs and outputs, with the tester's budgets
set_input_delay {*}$core_edge -max 400 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_input_delay {*}$apb_edge -max 400 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$core_edge -max 550 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_output_delay {*}$apb_edge -max 550 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[16]}]
