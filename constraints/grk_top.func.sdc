# grk_top, functional mode

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift is off in functional mode, so the scan muxes and clock gate test pins pass functional data
set_case_analysis 0 [get_ports scan_en]

# Test mode is off in functional mode, so the resets go through their synchronisers
set_case_analysis 0 [get_ports test_mode]

source constraints/grk_top.sdc

# Resets
# Both resets assert asynchronously and, outside test mode, reach only their synchronisers,
# which take care of the release.

# Reset pins reach their synchronisers within one core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# Reset pins need no hold check, since the synchronisers time the release
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# Scan inputs
# Nothing shifts in the functional mode: scan_en holds every scan multiplexer on its
# functional input, so a scan input only has to settle within the cycle, with 100 ps
# for the chip's test multiplexer. The tester's 400 ps budget applies in the shift mode.
# Chain 10 begins in the refresh queue, about 300 um of route from scan_in[10], and with
# 400 ps that path missed by 156.8 ps after the global route's repair in run top-18.
set_input_delay {*}$core_edge -max 100 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_input_delay {*}$apb_edge -max 100 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[16]}]

# Scan outputs
# Nothing samples the scan outputs in the functional mode, where each shows the last
# register of its chain, so they only have to settle within the cycle, with 100 ps left
# for the chip's test multiplexer. The tester's 550 ps budget applies in the shift mode.
# The chain ends of the north tiles are about 300 um from their pins on the south edge,
# and with 550 ps those paths missed by up to 128.9 ps after the clock tree of run top-17.
set_output_delay {*}$core_edge -max 100 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_output_delay {*}$apb_edge -max 100 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[16]}]
